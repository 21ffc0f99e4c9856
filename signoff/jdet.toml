# JDET sign-off configuration: the implementation's side of the specification's limits
include = "signoff/jdet.limits.toml"
design = "design.json"

[files]
synth = "build/jdet/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
