include = ["signoff/lanark_atx.limits.toml", "signoff/lanark_atx.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lanark_atx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lanark_atx.shift.sdc"]

# window memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# shadow register memories
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# ingest queues; the platform's model has other ports than the LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after synthesis; scan_en and test_mode are 0 in functional mode"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n", "up_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-stage reset synchronizer in every domain it clears"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingest_fifo.g_rptr[*].u_rptr.binary[4]", "u_ingest_fifo.g_rptr[*].u_rptr.gray", "u_ingest_fifo.g_wptr[*].u_wptr.binary[4]", "u_ingest_fifo.g_wptr[*].u_wptr.gray", "u_ingest_fifo.u_cfg_rptr.gray", "u_ingest_fifo.u_cfg_wptr.binary[2]", "u_ingest_fifo.u_cfg_wptr.gray", "u_ingest_fifo.u_clear_read.req", "u_ingest_fifo.u_clear_write.ack", "u_ingest_rx.u_cnt_bad_dest.binary[7]", "u_ingest_rx.u_cnt_bad_dest.gray", "u_ingest_rx.u_cnt_dropped.binary[7]", "u_ingest_rx.u_cnt_dropped.gray", "u_ingest_rx.u_cnt_format.binary[7]", "u_ingest_rx.u_cnt_format.gray", "u_readback_tx.read_gray", "u_readback_tx.u_clear_read.req", "u_readback_tx.u_clear_write.ack", "u_readback_tx.write_gray", "u_up_rx_*.alive_toggle", "u_up_rx_*.crc_toggle", "u_up_rx_*.frame_toggle", "u_up_rx_*.u_clear_read.req", "u_up_rx_*.u_clear_write.ack", "u_up_rx_*.write_gray", "u_up_rx_*.write_ptr[2]"]
reason = "Gray-coded FIFO pointers and event counters, event toggles and the clear handshakes, each bit into a two-stage synchronizer; synthesis merges a Gray count's top bit with the binary count's top bit, so those binary bits appear here"

[[crossing]]
scheme = "qualified"
from = ["u_up_rx_*.entry_type", "u_up_rx_*.entry_body"]
to = ["u_up_rx_*.msg_type", "u_up_rx_*.msg_arg", "u_up_rx_*.msg_data"]
reason = "upstream FIFO entries written in up_clk and read in core_clk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_readback_tx.entry"]
to = ["u_readback_tx.m_axis_tdata", "u_readback_tx.second_word"]
reason = "read-back FIFO entries written in core_clk and read in fab_clk only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ingest_fifo.last_store", "u_ingest_fifo.cfg_store"]
to = ["u_ingest_fifo.rd_last", "u_ingest_dispatch.cmd_data"]
reason = "ingest FIFO side entries written in fab_clk and read in core_clk only after the synchronized write pointer has passed them"

# test mode on the RTL: scan_en high makes the stitched netlist shift its chains, so this run is
# kept out of the main bench, whose runs gatesim repeats on that netlist
[[extra_bench]]
top = "lanark_atx_tb"
files = ["tb/lanark_atx_ref_pkg.sv", "tb/lanark_atx_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=scan"]
