// APB register bank with status and the counter copies.
module rde_apb (
  input  logic             clk,
  input  logic             rst,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  input  logic [3:0]       pstrb,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  input  logic             lock,
  input  logic             core_up,
  input  logic [6:0][31:0] cnt_core,
  input  logic [1:0][31:0] cnt_rx,
  output logic             ctrl_enable,
  output logic             ctrl_pll_en,
  output logic             ctrl_core_reset,
  output logic [6:0]       fb_div,
  output logic [3:0]       ref_div,
  output logic [15:0]      udp_port
);

  localparam logic [31:0] BLOCK_ID = 32'h4B52_4445;

  // ADDRESS DECODE
  logic [4:0]  index;
  logic        aligned;
  logic        mapped;
  logic        writable;
  logic [31:0] read_value;

  assign index   = paddr[6:2];
  assign aligned = (paddr[11:7] == 5'd0) && (paddr[1:0] == 2'd0);

  always_comb begin
    read_value = '0;
    mapped     = aligned;
    writable   = 1'b0;
    if (aligned) begin
      case (index)
        5'd0: read_value = BLOCK_ID;
        5'd1: begin
          read_value = {29'd0, ctrl_core_reset, ctrl_pll_en, ctrl_enable};
          writable   = 1'b1;
        end
        5'd2: begin
          read_value = {20'd0, ref_div, 1'b0, fb_div};
          writable   = 1'b1;
        end
        5'd3: read_value = {30'd0, core_up, lock};
        5'd4: begin
          read_value = {16'd0, udp_port};
          writable   = 1'b1;
        end
        5'd8:  read_value = cnt_core[0];
        5'd9:  read_value = cnt_core[1];
        5'd10: read_value = cnt_core[2];
        5'd11: read_value = cnt_core[3];
        5'd12: read_value = cnt_core[4];
        5'd13: read_value = cnt_core[5];
        5'd14: read_value = cnt_core[6];
        5'd15: read_value = cnt_rx[0];
        5'd16: read_value = cnt_rx[1];
        default: mapped = 1'b0;
      endcase
    end
  end

  // READ AND RESPONSE
  logic error;
  logic error_held;

  assign error  = !mapped || (pwrite && !writable);
  assign pready = !rst;

  // The read register loads on every selected cycle, in reset too, so an
  // access returns the registers as they stood in the cycle before it, also
  // when pready has held the access through a reset.
  always_ff @(posedge clk) begin
    if (psel) begin
      prdata     <= read_value;
      error_held <= error;
    end else if (rst) begin
      prdata     <= '0;
      error_held <= 1'b0;
    end
  end

  assign pslverr = error_held && penable;

  // REGISTER WRITES
  logic write;
  logic write_ctrl;
  logic write_pll;
  logic write_port;

  assign write      = psel && penable && pwrite && !rst;
  assign write_ctrl = write && aligned && (index == 5'd1);
  assign write_pll  = write && aligned && (index == 5'd2);
  assign write_port = write && aligned && (index == 5'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable     <= 1'b0;
      ctrl_pll_en     <= 1'b0;
      ctrl_core_reset <= 1'b0;
      fb_div          <= 7'd20;
      ref_div         <= 4'd3;
      udp_port        <= 16'h4B52;
    end else begin
      if (write_ctrl && pstrb[0]) begin
        ctrl_enable     <= pwdata[0];
        ctrl_pll_en     <= pwdata[1];
        ctrl_core_reset <= pwdata[2];
      end
      if (write_pll && pstrb[0]) begin
        fb_div <= pwdata[6:0];
      end
      if (write_pll && pstrb[1]) begin
        ref_div <= pwdata[11:8];
      end
      if (write_port && pstrb[0]) begin
        udp_port[7:0] <= pwdata[7:0];
      end
      if (write_port && pstrb[1]) begin
        udp_port[15:8] <= pwdata[15:8];
      end
    end
  end

endmodule
