include = ["signoff/kiensa_rde.limits.toml", "signoff/kiensa_rde.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/kiensa_rde/lanes1/1_2_yosys.v"
odb = "build/flow/results/asap7/kiensa_rde/lanes1/6_final.odb"
gds = "build/flow/results/asap7/kiensa_rde/lanes1/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/fakeregfile_64x64.sv"]

[[macro]]
name = "kiensa_pll"
lef = "views/kiensa_pll.lef"
lib = { slow = "views/kiensa_pll_ss.lib", typical = "views/kiensa_pll_tt.lib", fast = "views/kiensa_pll_ff.lib" }
model = ["views/kiensa_pll.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/kiensa_rde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/kiensa_rde_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]",
         "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
         "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]",
         "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "no writable register field lies above bit 15, so the upper write data and its two byte strobes have no destination"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_wr.wr_gray[*]_reg", "u_fifo_wr.wr_ptr[6]_reg", "u_fifo_rd.rd_gray[*]_reg", "u_fifo_rd.rd_ptr[6]_reg"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_snap_core.request_reg", "u_snap_core.acknowledge_reg", "u_snap_rx.request_reg", "u_snap_rx.acknowledge_reg"]
reason = "counter snapshot request and acknowledge, one level each, through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_enable_reg", "u_clkrst.u_pll.lock", "u_clkrst.u_rst_core.u_stage2"]
reason = "engine enable into the MAC domain, PLL lock and core-up status into the APB and MAC domains, each a level through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_apb.ctrl_core_reset_reg", "u_apb.ctrl_pll_en_reg", "u_clkrst.u_pll.lock", "u_clkrst.u_rst_rx.u_stage2"]
reason = "asynchronous assertion and synchronized release of each domain's reset: the pin, the core reset bit, the PLL enable and lock, and the MAC domain's acknowledge that holds the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_snap_core.snapshot[*]_reg", "u_snap_rx.snapshot[*]_reg"]
to = ["u_snap_core.dst_data[*]_reg", "u_snap_rx.dst_data[*]_reg"]
reason = "counter copies are held in the source domain while the request is pending, and the APB copy loads on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_eop[*]_reg"]
reason = "each entry's last-beat flag is written with the entry, and the reader uses it only at the read pointer while the synchronized write pointer shows the entry written, the rule that the register-file banks follow"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entry_work[*]_reg"]
reason = "each entry's count of scan windows is written with the entry, in the same rx_clk edge as the write pointer that shows it, and the reader takes it only at the read pointer and only into registers enabled by the read, which needs the synchronized write pointer to show the entry written"

[[crossing]]
scheme = "static"
from = ["u_apb.udp_port[*]_reg"]
to = ["u_parser.acc_filter_reg", "u_parser.pb_drop_reg", "u_parser.pb_reason[*]_reg"]
reason = "UDP_PORT is written only while the engine is disabled and at least 1 us after ENABLE fell, so the parser reads it as a constant"

[[crossing]]
scheme = "other"
from = ["u_apb.udp_port[*]_reg", "u_fifo_wr.in_data[511]_reg"]
to = ["scan_out"]
reason = "scan_out is a shift-mode output, read by the tester only with the PLL bypassed; the function mode gives it a false path"

# HAND-OFF VIEWS
# Written by make handoff from the sign-off database (BUILD=build/flow).
[[rebuilt]]
committed = "handoff/kiensa_rde.lef"
built = "build/flow/handoff/kiensa_rde.lef"

[[rebuilt]]
committed = "handoff/kiensa_rde_*.lib"
built = "build/flow/handoff/kiensa_rde_*.lib"

[[rebuilt]]
committed = "handoff/kiensa_rde_*.sdc"
built = "build/flow/handoff/kiensa_rde_*.sdc"
