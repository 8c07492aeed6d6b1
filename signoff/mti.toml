include = ["signoff/mti.limits.toml", "signoff/mti.feed.toml"]
design = "design.json"

[files]
synth = "build/synth/mti.v"
def = "build/final/mti.def"
gds = "build/final/mti.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mti_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mti_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan and the first global placement"

# workload power at the typical corner: release 1.6's target with the
# registers' enables gated (release 1.5: 66.11 mW), and the clock network no
# higher than release 1.0's 8.82 mW
[[goal]]
figure = "power_mw"
max = 63.5

[[goal]]
figure = "clock_power_mw"
max = 8.8

# The kit's extra rules run on one core, and a release of over 10,000 cells
# leaves them out as well.
[decks]
extra_rules = false

# apb port bits that carry no register field
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "address bits 1:0 and write data bits 31:17 hold no field of any register, and the slave tells the setup phase from the access phase by its own PREADY, so PENABLE is not needed"

# reset pins, each released through its own domain's two-stage reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at once and released through a two-stage reset synchronizer in their own clock domain"

# request and acknowledge levels of both four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.settings_req", "u_settings_cdc.settings_ack", "u_settings_cdc.status_req", "u_settings_cdc.status_ack"]
reason = "the handshake levels are the only signals that cross unqualified, each into a two-stage synchronizer"

# each domain's internal reset, seen by the other domain as a level
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.stage2", "u_reset_apb.stage2"]
reason = "the other domain's reset clears its half of each crossing synchronously, after a two-stage synchronizer"

# settings word and status snapshot, held by the handshake
[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.transfer", "u_settings_cdc.status_snapshot"]
reason = "held words: loaded before the request rises and unchanged until the acknowledge has fallen, and read only in the cycle in which the synchronized request is first seen"

# refusals of the project's own checks, each on a damaged copy of its input

[[fault]]
name = "flipped_macro"
build = "python3 tests/cases/rotate_macro.py build/place/mti.def build/place/mti.def u_sweep2 FS"
command = "openroad -python -exit scripts/check_floorplan.py --def build/place/mti.def --config flow/config.mk"
says = "FAIL  u_sweep2: MX, pins face north"
needs = ["build/place/mti.def"]

[[fault]]
name = "wire_in_keepout"
build = "python3 tests/cases/wire_in_keepout.py build/final/mti.def build/final/mti.def 0.40 0.55"
command = "openroad -python -exit scripts/check_floorplan.py --routed --def build/final/mti.def --config flow/config.mk"
says = "FAIL  no signal wire on Metal1 to Metal4 in the keep-out (1 found)"
needs = ["build/final/mti.def"]

[[fault]]
name = "topmetal2_shape"
build = "python3 tests/cases/topmetal2_shape.py build/final/mti.gds build/final/mti.gds"
command = "python3 scripts/check_gds.py --gds build/final/mti.gds --def build/final/mti.def --config flow/config.mk"
says = "FAIL  no shape on TopMetal2 (1 found"
needs = ["build/final/mti.gds", "build/final/mti.def"]

[[fault]]
name = "covered_keepout"
build = "python3 tests/cases/cover_keepout.py build/views/mti.lef build/views/mti.lef"
command = "python3 scripts/check_lef.py --lef build/views/mti.lef --gds build/final/mti.gds --netlist build/final/mti.v --tech-lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --config flow/config.mk"
says = "FAIL  no Metal1 obstruction or pin in the keep-out"
needs = ["build/views/mti.lef", "build/final/mti.gds", "build/final/mti.v"]

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/cases/cut_chain.py build/final/mti.v build/place/3_scan_chains.rpt build/final/mti.v --chain 3"
command = "make -o build/final/mti.v scan-sim SCAN_NETLIST=build/final/mti.v"
says = "SCAN FAIL: 1 of 8 chains broken"
needs = ["build/final/mti.v", "build/place/3_scan_chains.rpt"]

[[fault]]
name = "dropped_reset"
build = "python3 tests/cases/drop_reset.py rtl/mti_regs.sv sticky rtl/mti_regs.sv"
command = "make reset-sim RESET_NETLIST="
says = "RESET FAIL"

# seen only by the flop check, as the bench passes without it
[[fault]]
name = "dropped_reset_est_valid"
build = "python3 tests/cases/drop_reset.py rtl/mti_sweep_store.sv est_valid rtl/mti_sweep_store.sv"
command = "make reset-sim RESET_NETLIST="
says = "u_sweep_store.est_valid reads"

# committed copies against the ones just built
[[rebuilt]]
committed = "signoff/mti.feed.toml"
built = "build/final/feed.toml"

[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/mti_func.sdc"
built = "build/views/mti_func.sdc"

[[rebuilt]]
committed = "views/mti_shift.sdc"
built = "build/views/mti_shift.sdc"
