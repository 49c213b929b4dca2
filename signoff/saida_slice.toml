include = "signoff/saida_slice.limits.toml"
design = "designs/saida_slice.json"

# the database that is signed off: the ECO stage's (eco) by default, or the
# routed one (final) before it
[vars]
stage = "eco"
# the slice's build folder, for a run kept beside the default one
slice = "build/saida_slice"

[files]
synth = "$slice/synth/saida_slice.v"
odb = "$slice/$stage/saida_slice.odb"
gds = "$slice/$stage/saida_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/saida_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saida_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the flow after synthesis"

# port budgets derived from the top's in the specification (Timing budgets)
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["core_clk", "core_rst_n", "ts_value*", "ctl_*", "rec_ready", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["sts_*", "rec_valid", "rec_data*", "rec_horizon*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no divider or test bypass of its own; the port keeps the partition's test interface equal to the top's"
