# The design's part of sign-off that both speed grades share: macros, scan,
# shift-mode budgets, coverage, crossings and allowed structures
design = "design.json"
patience = 4

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chained by the flow; the RTL only declares the ports"

# Functional ports keep their budgets in shift mode
# The specification gives these budgets for every mode; the shift SDC keeps
# the same fractions of the 10 ns shift period.
[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "rq_ready"
modes = ["shift"]
input_pct = [0.0, 55.0]

[[timing.port]]
name = "rq_*"
modes = ["shift"]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "match_ready"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "match_*"
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ev_rst_n"
modes = ["shift"]
input_pct = [0.0, 50.0]

# Scan ports keep the shift budgets in functional mode
# The chains are stitched, so scan_in and scan_out have paths in every mode.
# The functional SDC gives them, and the two test controls, the same 40% of
# their clock's period.
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_pct = [0.0, 40.0]

# Constant outputs
[[allow]]
what = "constant_output"
names = ["match_data[71]"]
reason = "the record kind is match_data[71:70], 0 for a match and 1 for a read response, so bit 71 is always 0"

# Match FIFO crossing
# Pointers cross in Gray code (synthesis merges the binary pointer's top bit
# with the Gray one), and the flush handshake crosses as single levels, each
# through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.echo", "u_fifo.flush_request", "u_fifo.phase", "u_fifo.rd_gray", "u_fifo.wr_bin[4]", "u_fifo.wr_gray"]
reason = "Gray pointers of the match FIFO and the levels of its flush handshake"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].data"]
to = ["u_fifo.out_data"]
reason = "FIFO words are read only below the write pointer synchronized into ev_clk, and a word is not written again until the read pointer comes back through its synchronizer"
