# feed points of the plan's bump model, written by make bump-sources
include = ["signoff/lisr_top.limits.toml", "signoff/lisr_top.bumps.toml"]
design = "designs/lisr_top.json"

# the flow's build folders; a trial run is judged with -D top_dir=FOLDER
[vars]
top_dir = "build/lisr_top"
bank_dir = "build/lisr_bank"

[files]
synth = "$top_dir/1_2_yosys.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lisr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lisr_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after global placement"

[[retimed]]
registers = ["u_request_xbar.u_allocator.own"]
reason = "the 32 rotation-owner registers hold eight distinct next states, and synthesis merges some of the equal ones, keeping either name of a pair; one register a phase would take 56 ps from the allocator's paths after placement"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "lisr_bank"
lef = "$bank_dir/views/lisr_bank.lef"
gds = "$bank_dir/6_final.gds"
lib = { slow = "$bank_dir/views/lisr_bank_slow.lib", typical = "$bank_dir/views/lisr_bank_typical.lib", fast = "$bank_dir/views/lisr_bank_fast.lib" }

[[allow]]
what = "unread_input"
names = ["issue0_data[63]", "issue1_data[63]", "issue2_data[63]", "issue3_data[63]", "texret_data[261]", "texret_data[262]", "texret_data[263]", "texret_data[264]", "texret_data[265]", "texret_data[266]", "texret_data[267]", "texret_data[268]", "texret_data[269]", "texret_data[270]", "texret_data[271]"]
reason = "reserved bits that the design ignores: bit 63 of the issue word and bits 271 to 261 of the texel return (Interface, issue and texel return formats)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and synchronized at both edges before any register uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_control_crossing.request", "u_ring.u_control_crossing.acknowledge", "u_ring.u_counter_crossing.request", "u_ring.u_counter_crossing.acknowledge"]
reason = "two-phase (toggle) request and acknowledge between ring_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_control_crossing.held_data", "u_ring.u_counter_crossing.held_data"]
reason = "the word is held from the request edge until its acknowledge returns, and is captured only on a synchronized request"
