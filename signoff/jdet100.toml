# JDET 100 MHz grade sign-off configuration, on release 1.2's RTL with the grade's patch
name = "jdet100"
include = "signoff/jdet100.limits.toml"
design = "$design"

# About 63,000 cells and seven SRAMs: every tool gets four times its usual time
patience = 4

# Design file and folder of the layout results, for a trial on other sources or another build:
# -D design=PATH -D results=NAME
[vars]
design = "jdet100/design.json"
results = "jdet100"

[files]
synth = "build/$results/1_synth.v"
odb = "build/$results/6_final.odb"
gds = "build/$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jdet100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The antenna values in the run-time LEF copy let the flow protect the SRAM inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Scan ports are inputs of the scan muxes in functional mode as well, so they get the sample
# port's budget there; the tester's 20 ns applies in shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave answers every transfer OKAY, so the response is tied low"

# The SRAM view limits its input slew to 0.04 ns, which no driver meets at ss over the wire to
# the macro; the run-time view drops it and the SDC's 1.2 ns applies instead
[[timing.macro_pin]]
name = ["u_*.u_macro/addr*", "u_*.u_macro/din*", "u_*.u_macro/wmask*", "u_*.u_macro/csb*", "u_*.u_macro/web*", "u_*.u_macro/clk*"]
reason = "the SRAM Liberty's 0.04 ns input slew limit is below what any kit buffer gives over the wire to the macro pin"

# Feed points where the chip grid meets the block's met5 straps at the west and east die
# edges, one at each end of every strap: those of releases 1.0 and 1.1, which the grade keeps.
# flow/layout/pdn.tcl writes them into the grade's reports/2_3_power_sources.toml, and the
# grade's floorplan check compares them with these.
[power]
sources.VDD = [["met5", 1.60, 1629.28], ["met5", 2677.44, 1629.28], ["met5", 1.60, 1574.88], ["met5", 2677.44, 1574.88], ["met5", 1.60, 1520.48], ["met5", 2677.44, 1520.48], ["met5", 1.60, 1466.08], ["met5", 2677.44, 1466.08], ["met5", 1.60, 1411.68], ["met5", 2677.44, 1411.68], ["met5", 1.60, 1357.28], ["met5", 2677.44, 1357.28], ["met5", 1.60, 1302.88], ["met5", 2677.44, 1302.88], ["met5", 1.60, 1248.48], ["met5", 2677.44, 1248.48], ["met5", 1.60, 1194.08], ["met5", 2677.44, 1194.08], ["met5", 1.60, 1139.68], ["met5", 2677.44, 1139.68], ["met5", 1.60, 1085.28], ["met5", 2677.44, 1085.28], ["met5", 1.60, 1030.88], ["met5", 2677.44, 1030.88], ["met5", 1.60, 976.48], ["met5", 2677.44, 976.48], ["met5", 1.60, 922.08], ["met5", 2677.44, 922.08], ["met5", 1.60, 867.68], ["met5", 2677.44, 867.68], ["met5", 1.60, 813.28], ["met5", 2677.44, 813.28], ["met5", 1.60, 758.88], ["met5", 2677.44, 758.88], ["met5", 1.60, 704.48], ["met5", 2677.44, 704.48], ["met5", 1.60, 650.08], ["met5", 2677.44, 650.08], ["met5", 1.60, 595.68], ["met5", 2677.44, 595.68], ["met5", 1.60, 541.28], ["met5", 2677.44, 541.28], ["met5", 1.60, 486.88], ["met5", 2677.44, 486.88], ["met5", 1.60, 432.48], ["met5", 2677.44, 432.48], ["met5", 1.60, 378.08], ["met5", 2677.44, 378.08], ["met5", 1.60, 323.68], ["met5", 2677.44, 323.68], ["met5", 1.60, 269.28], ["met5", 2677.44, 269.28], ["met5", 1.60, 214.88], ["met5", 2677.44, 214.88], ["met5", 1.60, 160.48], ["met5", 2677.44, 160.48], ["met5", 1.60, 106.08], ["met5", 2677.44, 106.08], ["met5", 1.60, 51.68], ["met5", 2677.44, 51.68]]
sources.VSS = [["met5", 1.60, 1656.48], ["met5", 2677.44, 1656.48], ["met5", 1.60, 1602.08], ["met5", 2677.44, 1602.08], ["met5", 1.60, 1547.68], ["met5", 2677.44, 1547.68], ["met5", 1.60, 1493.28], ["met5", 2677.44, 1493.28], ["met5", 1.60, 1438.88], ["met5", 2677.44, 1438.88], ["met5", 1.60, 1384.48], ["met5", 2677.44, 1384.48], ["met5", 1.60, 1330.08], ["met5", 2677.44, 1330.08], ["met5", 1.60, 1275.68], ["met5", 2677.44, 1275.68], ["met5", 1.60, 1221.28], ["met5", 2677.44, 1221.28], ["met5", 1.60, 1166.88], ["met5", 2677.44, 1166.88], ["met5", 1.60, 1112.48], ["met5", 2677.44, 1112.48], ["met5", 1.60, 1058.08], ["met5", 2677.44, 1058.08], ["met5", 1.60, 1003.68], ["met5", 2677.44, 1003.68], ["met5", 1.60, 949.28], ["met5", 2677.44, 949.28], ["met5", 1.60, 894.88], ["met5", 2677.44, 894.88], ["met5", 1.60, 840.48], ["met5", 2677.44, 840.48], ["met5", 1.60, 786.08], ["met5", 2677.44, 786.08], ["met5", 1.60, 731.68], ["met5", 2677.44, 731.68], ["met5", 1.60, 677.28], ["met5", 2677.44, 677.28], ["met5", 1.60, 622.88], ["met5", 2677.44, 622.88], ["met5", 1.60, 568.48], ["met5", 2677.44, 568.48], ["met5", 1.60, 514.08], ["met5", 2677.44, 514.08], ["met5", 1.60, 459.68], ["met5", 2677.44, 459.68], ["met5", 1.60, 405.28], ["met5", 2677.44, 405.28], ["met5", 1.60, 350.88], ["met5", 2677.44, 350.88], ["met5", 1.60, 296.48], ["met5", 2677.44, 296.48], ["met5", 1.60, 242.08], ["met5", 2677.44, 242.08], ["met5", 1.60, 187.68], ["met5", 2677.44, 187.68], ["met5", 1.60, 133.28], ["met5", 2677.44, 133.28], ["met5", 1.60, 78.88], ["met5", 2677.44, 78.88], ["met5", 1.60, 24.48], ["met5", 2677.44, 24.48]]

# Clock-domain crossings
# clk_core and hclk are asynchronous. Configuration and status each cross by a four-phase
# handshake whose request and acknowledge levels pass two-flop synchronizers, and the data
# waits in a holding register that the receiving side takes only on the synchronized level.

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset: asserted at once, released through the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.config_request_reg", "u_ahb.config_ack_reg", "u_ahb.status_request_reg", "u_ahb.status_ack_reg", "u_ahb.core_reset_state_reg"]
reason = "request and acknowledge levels of the configuration and status handshakes, and the core's reset state for the bus side, each a single register into a jdet_sync pair"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.config_hold[*]_reg"]
to = ["u_ahb.config_copy[*]_reg", "u_ahb.enable_reg"]
reason = "CTRL and SCALE wait in config_hold, unchanged while the request is high; the core copies them only on the synchronized request (u_ahb.u_config_request_sync) before it acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.status_select[*]_reg"]
to = ["u_ahb.status_hold[*]_reg"]
reason = "the register index is set before the status request rises and held until the acknowledge falls; the core samples it only on the synchronized request (u_ahb.u_status_request_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.status_hold[*]_reg"]
to = ["u_ahb.hrdata[*]_reg"]
reason = "the snapshot is written once per request and then held; the bus side loads hrdata only on the synchronized acknowledge (u_ahb.u_status_ack_sync)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a word-only register slave ignores the byte address bits and SEQ versus NONSEQ, and write data bits outside the register fields are reserved"

# Hand-off views of the grade, rebuilt by make grade-views from its final database
[[rebuilt]]
committed = "views/jdet100/jdet.lef"
built = "build/$results/views/jdet.lef"

[[rebuilt]]
committed = "views/jdet100/*.lib"
built = "build/$results/views/*.lib"
