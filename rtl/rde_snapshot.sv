// Counter copy into another clock domain by request and acknowledge.
module rde_snapshot #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_src;
  logic             acknowledge;
  logic             acknowledge_dst;
  logic [WIDTH-1:0] snapshot;

  // SOURCE SIDE
  logic answer;

  rde_sync u_sync_request (
    .clk (src_clk),
    .d   (request),
    .q   (request_src)
  );

  assign answer = request_src != acknowledge;

  // The acknowledge follows the synchronized request in reset as well, and
  // the snapshot changes only when a request is answered (with zero in
  // reset). A source reset therefore never flips the acknowledge on its own
  // or moves the snapshot while the destination may be copying it.
  always_ff @(posedge src_clk) begin
    acknowledge <= request_src;
    if (answer) begin
      if (src_rst) begin
        snapshot <= '0;
      end else begin
        snapshot <= src_data;
      end
    end
  end

  // DESTINATION SIDE
  logic [2:0] phase;
  logic       armed;
  logic       refresh;

  rde_sync u_sync_acknowledge (
    .clk (dst_clk),
    .d   (acknowledge),
    .q   (acknowledge_dst)
  );

  assign refresh = (phase == 3'd7) && (acknowledge_dst == request);

  // The snapshot is copied only when the acknowledge matches the request.
  // The source then has no request to answer, and the next flip needs two
  // source edges to arrive, so the snapshot is stable during the copy.
  // The first match after reset only arms the copy, because an acknowledge
  // left over from before the reset may match without a fresh snapshot.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      phase    <= '0;
      armed    <= 1'b0;
      request  <= 1'b0;
      dst_data <= '0;
    end else begin
      phase <= phase + 3'd1;
      if (refresh) begin
        request <= ~request;
        armed   <= 1'b1;
      end
      if (refresh && armed) begin
        dst_data <= snapshot;
      end
    end
  end

endmodule
