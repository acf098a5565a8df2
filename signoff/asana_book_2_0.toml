# Asana-BOOK release 2.0 sign-off: the fast grade at 886.2 MHz, a flat block on
# the restricted ASAP7 platform. Release 1.2's configuration is
# signoff/asana_book.toml; this one has its own name (asana_book_2_0), so its
# record rows and output folder are its own.

include = ["signoff/asana_book.limits.toml"]
design = "design_2_0.json"
patience = 2

# Release 2.0: the RTL of rtl/, laid out anew by flow_2_0/
[files]
synth = "build/r20/synth/asana_book.v"
odb = "build/r20/layout/final.odb"
gds = "build/r20/layout/final.gds"

# Drop-in for release 1.2's slot: ports, pin shapes, pin order, die and core
# are release 1.2's. The start is a DEF of release 1.2's die, rows and pins,
# written from its final database by scripts/write_die_def.tcl.
[frozen]
start = "flow_2_0/release_1_2_die.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = """Release 2.0 takes release 1.2's place on the chip, so its ports, pin shapes,
pin order, die and core must be release 1.2's. Nothing else is kept: cells,
macros and wiring are laid out anew for the faster clock."""

# Modes
[[mode]]
name = "func"
sdc = ["flow_2_0/asana_book_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow_2_0/asana_book_shift.sdc"]

# Memories, with our own models in place of the kit's
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "register request level, held until the core acknowledges, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.core_ack"]
reason = "core acknowledge level, held until the request falls, into the register port's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "loaded once when a request is taken and stable until the core has acknowledged it; the core reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
reason = "stable while the core acknowledge is high; captured into reg_rdata only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its own domain by a three-stage reset synchronizer"


# Scan ports in functional mode, where scan_en is held low and the chains
# carry no data; the SDC gives them the budget of the record port on clk and
# of the register port on reg_clk.
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# Reserved fields of the update and record words
[[allow]]
what = "unread_input"
names = ["upd_data[15]", "upd_data[14]", "upd_data[13]", "upd_data[12]", "upd_data[11]", "upd_data[10]",
         "upd_data[88]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]",
         "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]",
         "upd_data[100]", "upd_data[101]", "upd_data[102]", "upd_data[103]", "upd_data[104]", "upd_data[105]",
         "upd_data[106]", "upd_data[107]", "upd_data[108]", "upd_data[109]", "upd_data[110]", "upd_data[111]",
         "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]",
         "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]",
         "upd_data[124]", "upd_data[125]", "upd_data[126]", "upd_data[127]"]
reason = "reserved bits of the update word, which the interface specification says are ignored"

[[allow]]
what = "constant_output"
names = ["rec_data[12]", "rec_data[13]", "rec_data[14]", "rec_data[15]"]
reason = "reserved bits of the record word, which the interface specification defines as zero"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched in placement; the RTL ties scan_out low and leaves scan_in unread"

# Activity from the sustained workload run
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
