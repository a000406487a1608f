`timescale 1ns/1ps

module lanark_atx_tb;
  import lanark_atx_ref_pkg::*;

  class packet_record;
    bit [15:0] words[$];
    int first;
    int seq;
    int h0;
  endclass

  class message_record;
    int kind;
    int argument;
    int t;
    bit behind;
    bit optional;
    int passed;
    int state;
    bit [31:0] value;
    bit [31:0] alternate;
  endclass

  typedef struct {
    bit [127:0] data;
    bit [15:0] keep;
    bit [3:0] dest;
    bit last;
    int tag;
    bit force_offer;
  } beat_t;

  typedef struct {
    bit [63:0] bits;
    int nibbles;
    int gap;
    int outcome;
    bit [3:0] kind;
    bit [7:0] argument;
    bit [31:0] data;
    bit optional;
  } frame_t;

  // dut ports
  logic core_clk = 0;
  logic fab_clk = 0;
  logic scan_clk = 0;
  logic [7:0] up_clk = 0;
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic [7:0] up_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [17:0] scan_in = 0;
  wire [17:0] scan_out;
  logic [127:0] s_axis_tdata = 0;
  logic [15:0] s_axis_tkeep = 0;
  logic [3:0] s_axis_tdest = 0;
  logic s_axis_tlast = 0;
  logic s_axis_tvalid = 0;
  wire s_axis_tready;
  wire [8:0] s_axis_dest_ready;
  wire [31:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1;
  wire [127:0] tx_data;
  wire [7:0] tx_valid;
  wire [7:0] tx_fclk;
  wire [31:0] up_data;
  wire [7:0] up_valid;

  // sign-off runs keep the design's own LUT_DEPTH; only a build with BENCH_LUT_DEPTH overrides it
`ifdef BENCH_LUT_DEPTH
  localparam int design_lut_depth = `BENCH_LUT_DEPTH;

  lanark_atx #(
    .LUT_DEPTH(`BENCH_LUT_DEPTH)
  ) dut (
`else
  localparam int design_lut_depth = 8;

  lanark_atx dut (
`endif
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .up_clk(up_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .up_rst_n(up_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_dest_ready(s_axis_dest_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_fclk(tx_fclk),
    .up_data(up_data),
    .up_valid(up_valid)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  // one part of a run alone
  int part = 0;
  real core_period = 1.0;
  real fab_period = 1.0;
  real up_period = 40.0;
  int errors = 0;
  // loop bounds read from variables keep the loops rolled, so the build stays small
  int lanes = 8;
  int bound [0:64];
  int core_cycle = 0;
  int fab_cycle = 0;
  bit finished = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("MISMATCH core cycle %0d: %s", core_cycle, message);
    if (errors == 200) begin
      $display("too many mismatches, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // clocks
  // the scan run holds the functional clocks low while scan_clk drives every root
  bit functional_clocks = 1;
  bit core_clock_on = 1;

  initial begin
    #0.5;
    forever begin
      core_clk = functional_clocks && core_clock_on;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #0.87;
    forever begin
      fab_clk = functional_clocks;
      #(fab_period / 2);
      fab_clk = 0;
      #(fab_period / 2);
    end
  end

  initial begin
    #2.3;
    forever begin
      scan_clk = 1;
      #5;
      scan_clk = 0;
      #5;
    end
  end

  bit up_running [8];
  int up_scheduled [8] = '{default: 0};
  real up_stretch [8];
  real up_align_time [8];
  bit up_align_request [8];
  realtime up_last_negedge [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_up_clock
    initial begin
      up_running[lane] = 1;
      up_stretch[lane] = 0;
      up_align_request[lane] = 0;
      #(3.2 + 4.93 * lane);
      forever begin
        up_clk[lane] = functional_clocks;
        #(up_period / 2);
        up_clk[lane] = 0;
        up_last_negedge[lane] = $realtime;
        if (up_align_request[lane]) begin
          real offset;
          offset = up_align_time[lane] - $realtime;
          while (offset < up_period)
            offset = offset + up_period;
          while (offset >= 2 * up_period)
            offset = offset - up_period;
          up_stretch[lane] = offset - up_period;
          up_align_request[lane] = 0;
        end
        #(up_period / 2 + up_stretch[lane]);
        up_stretch[lane] = 0;
        while (!up_running[lane])
          #(1.0);
      end
    end
  end

  int up_edges [8] = '{default: 0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_up_edges
    always @(posedge up_clk[lane])
      up_edges[lane]++;
  end

  always @(posedge core_clk)
    core_cycle++;

  always @(posedge fab_clk)
    fab_cycle++;

  // number of core_clk rising edges up to time t
  function automatic int core_edges_at(realtime t);
    if (t < 0.5)
      return 0;
    return $rtoi($floor((t - 0.5) / core_period)) + 1;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // reference state: ingest
  beat_t pending [16][$];
  beat_t offer;
  bit offer_valid = 0;
  int round_robin = 0;
  bit driver_on = 1;
  int lane_words_pushed [8];
  int feed_words [8];
  int feed_beats [8];
  bit rule_broken = 0;
  int stall_cycles = 0;
  bit open_bit [9];
  bit drop_pending [9];
  int ingest_dropped = 0;
  int closing_beats = 0;
  int ingest_bad_dest = 0;
  int ingest_format = 0;
  int beats_taken = 0;
  bit ingest_clearing = 0;
  bit core_clearing = 0;
  bit fab_clearing = 0;
  int ingest_close_cycle = 0;
  bit ingest_in_reset = 0;
  int open_deadline = -1;
  int open_release = -1;
  int ingest_earliest = 8;
  bit open_seen = 0;
  bit [8:0] dest_open_seen = 0;
  int mready_mode = 0;
  int mready_percent = 100;

  // reference state: configuration and read-back
  int next_tag = 1;
  int read_status [int];
  bit [31:0] read_value [int];
  bit read_done [int];
  bit [31:0] read_override [int];
  bit read_capture [int];
  int read_addr_of [int];
  int expect_tag [$];
  int expect_kind [$];
  bit [31:0] expect_value [$];
  bit [31:0] expect_alt [$];
  int expect_status [$];
  int expect_addr [$];
  int readback_phase = 0;
  bit [31:0] readback_word0;
  bit readback_lenient = 0;
  int readback_cut_cycle = -1;
  bit readback_cut_fab = 0;
  bit readback_closed = 0;
  int readback_owed = 0;
  int readback_owed_at_cut = 0;
  int mready_budget = 0;
  bit readback_logging = 0;
  bit [31:0] readback_log [$];
  bit [31:0] scratch = 0;
  int scratch_state = 0;

  // reference state: lanes
  int pend_enable [8];
  int pend_length [8];
  int pend_period [8];
  int pend_type [8];
  int pend_lines [8];
  int act_length [8];
  int act_period [8];
  int act_type [8];
  int act_lines [8];
  int enable_state [8];
  int enable_settled [8];
  int next_seq [8];
  int committed [8];
  packet_record history [8][$];
  packet_record replay_queue [8][$];
  message_record messages [8][$];
  bit [15:0] stream [8][$];
  int stream_appended [8];
  int stream_consumed [8];
  int cut_at [8];
  bit cut_allowed [8];
  int frame_count [8];
  int frame_number [8];
  int line_number [8];
  int last_video_h0 [8];
  int last_video_period [8];
  int lut_depth = 8;
  bit lut_depth_read = 0;
  int model_underruns [8];
  int model_packets [8];
  int model_requests [8];
  int model_misses [8];
  int model_up_crc [8];
  int model_up_frame [8];
  int slack_up_crc [8];
  int slack_up_frame [8];
  int slack_up_crc_next [8] = '{default: 0};
  int slack_up_frame_next [8] = '{default: 0};
  int model_gpio [8];
  int gpio_alternate [8];
  int video_packets [8];
  int replays_served [8];
  int replayed_packets [8];
  int misses_served [8];
  int control_packets [8];
  int payload_errors [8];
  int blank_limit [8];
  int frames_queued [8];
  int snap_length [8];
  int snap_period [8];
  int snap_type [8];
  int snap_lines [8];
  bit up_checked [8];

  // shadow words
  int shadow_state [8][64];
  bit [31:0] shadow_value [8][64];
  bit [31:0] shadow_alternate [8][64];
  int shadow_source [8][64];
  int shadow_time [8][64];

  // tx monitor
  bit [15:0] rx [8][$];
  int rx_h0 [8];
  int rx_gaps [8];
  int rx_last_end [8];
  int rx_last_word [8];
  int tx_ignore_until = -1;
  bit core_in_reset = 0;
  bit monitor_on = 0;
  int latency_max = -1;
  int latency_count = 0;
  int late_count = 0;
  int served_offset [8][$];
  int window_start = -1;
  int window_end = -1;
  int window_words [8];
  int window_gaps [8];
  int new_start_offset [$];
  bit order_log_on = 0;
  bit [15:0] order_log [8][$];

  function automatic void reset_lane_settings(int i);
    pend_enable[i] = 0;
    pend_length[i] = 64;
    pend_period[i] = 0;
    pend_type[i] = 8'h2b;
    pend_lines[i] = 1;
    act_length[i] = 64;
    act_period[i] = 0;
    act_type[i] = 8'h2b;
    act_lines[i] = 1;
    enable_state[i] = 0;
    enable_settled[i] = -1000;
  endfunction

  function automatic void reset_lane_model(int i);
    reset_lane_settings(i);
    next_seq[i] = 0;
    committed[i] = 0;
    history[i].delete();
    replay_queue[i].delete();
    frame_count[i] = 0;
    frame_number[i] = 0;
    line_number[i] = 0;
    last_video_h0[i] = -1;
    last_video_period[i] = 0;
    model_underruns[i] = 0;
    model_packets[i] = 0;
    model_requests[i] = 0;
    model_misses[i] = 0;
    model_up_crc[i] = 0;
    model_up_frame[i] = 0;
    slack_up_crc[i] = slack_up_crc_next[i];
    slack_up_frame[i] = slack_up_frame_next[i];
    slack_up_crc_next[i] = 0;
    slack_up_frame_next[i] = 0;
    model_gpio[i] = 0;
    gpio_alternate[i] = -1;
    rx[i].delete();
    rx_gaps[i] = 0;
    rx_last_end[i] = -1000;
  endfunction

  initial begin
    for (int i = 0; i < lanes; i++) begin
      reset_lane_model(i);
      stream_appended[i] = 0;
      stream_consumed[i] = 0;
      cut_allowed[i] = 0;
      lane_words_pushed[i] = 0;
      feed_words[i] = 0;
      feed_beats[i] = 0;
      video_packets[i] = 0;
      replays_served[i] = 0;
      replayed_packets[i] = 0;
      misses_served[i] = 0;
      control_packets[i] = 0;
      payload_errors[i] = 0;
      blank_limit[i] = 0;
      up_checked[i] = 1;
      for (int w = 0; w < bound[64]; w++) begin
        shadow_state[i][w] = 0;
        shadow_source[i][w] = 0;
        shadow_time[i][w] = -100000;
      end
    end
    for (int d = 0; d < bound[9]; d++) begin
      open_bit[d] = 0;
      drop_pending[d] = 1;
    end
  end

  // shadow model
  function automatic void shadow_write(int i, int w, bit [31:0] value, int source, int t, bit optional);
    if (optional) begin
      shadow_alternate[i][w] = shadow_value[i][w];
      shadow_value[i][w] = value;
      shadow_state[i][w] = (shadow_state[i][w] == 0) ? 0 : 2;
    end else if (shadow_state[i][w] != 0 && shadow_source[i][w] != source && t - shadow_time[i][w] < 64) begin
      shadow_alternate[i][w] = shadow_value[i][w];
      shadow_value[i][w] = value;
      shadow_state[i][w] = 2;
    end else begin
      shadow_value[i][w] = value;
      shadow_state[i][w] = 1;
    end
    shadow_source[i][w] = source;
    shadow_time[i][w] = t;
  endfunction

  function automatic void shadow_check(int i, int w, int state, bit [31:0] value, bit [31:0] alternate, bit [31:0] got, string who);
    if (state == 1 && got != value)
      fail($sformatf("%s shadow lane %0d word %0d: expected %08x, got %08x", who, i, w, value, got));
    if (state == 2 && got != value && got != alternate)
      fail($sformatf("%s shadow lane %0d word %0d: expected %08x or %08x, got %08x", who, i, w, value, alternate, got));
    if (shadow_state[i][w] != 1 || shadow_value[i][w] == got || state != 1) begin
      if (shadow_state[i][w] == state && (state != 1 || shadow_value[i][w] == value)) begin
        shadow_value[i][w] = got;
        shadow_state[i][w] = 1;
      end
    end
  endfunction

  // register model
  function automatic bit lane_register(int addr, output int i, output int offset);
    i = (addr - 16'h0100) >> 5;
    offset = addr & 16'h001f;
    return addr >= 16'h0100 && addr < 16'h0200;
  endfunction

  function automatic void register_write(int addr, bit [31:0] data);
    int i;
    int offset;
    if (addr == 5) begin
      scratch = data;
      scratch_state = 1;
    end else if (lane_register(addr, i, offset)) begin
      case (offset)
        0: begin
          pend_enable[i] = data[0];
          enable_state[i] = 2;
        end
        1: pend_length[i] = (data[6:0] >= 1 && data[6:0] <= 112 && data[31:7] == 0) ? int'(data[6:0]) : 112;
        2: pend_period[i] = data[15:0];
        3: pend_type[i] = data[7:0];
        4: pend_lines[i] = data[15:0];
        default: ;
      endcase
    end else if (addr >= 16'h1000 && addr < 16'h1200) begin
      shadow_write((addr - 16'h1000) >> 6, addr & 63, data, 8, core_cycle, 0);
    end
  endfunction

  // kind: 0 checked value, 1 captured, 2 shadow word
  function automatic void register_expect(int addr, output int kind, output int status, output bit [31:0] value);
    int i;
    int offset;
    kind = 0;
    status = 0;
    value = 0;
    if (addr == 0)
      value = 32'h4c415458;
    else if (addr == 1)
      value = lut_depth;
    else if (addr >= 2 && addr <= 4)
      kind = 1;
    else if (addr == 5)
      begin
        value = scratch;
        kind = scratch_state == 1 ? 0 : 1;
      end
    else if (lane_register(addr, i, offset)) begin
      case (offset)
        0: value = pend_enable[i];
        1: value = pend_length[i];
        2: value = pend_period[i];
        3: value = pend_type[i];
        4: value = pend_lines[i];
        8, 9, 10, 11, 12, 16, 17, 18, 19, 20, 21, 22, 23, 24: kind = 1;
        default: status = 1;
      endcase
    end else if (addr >= 16'h1000 && addr < 16'h1200)
      kind = 2;
    else
      status = 1;
  endfunction

  // ingest classification of a taken beat
  function automatic bit keep_contiguous(bit [15:0] keep);
    return (keep & (keep + 16'd1)) == 0;
  endfunction

  function automatic int keep_bytes(bit [15:0] keep);
    int n = 0;
    for (int b = 0; b < 16; b++)
      n += keep[b];
    return n;
  endfunction

  function automatic void take_beat(beat_t b);
    int d;
    int n;
    bit [15:0] word;
    beats_taken++;
    if (b.dest >= 8 && b.dest <= 14) begin
      if (!fab_clearing)
        ingest_bad_dest = (ingest_bad_dest + 1) & 255;
      return;
    end
    d = (b.dest == 15) ? 8 : b.dest;
    if (b.keep == 0 && !b.last) begin
      if (!fab_clearing)
        ingest_format = (ingest_format + 1) & 255;
      return;
    end
    if (ingest_clearing) begin
      // the fate of a beat taken before the ready outputs fall is not given, so it may count as dropped
      if (!fab_clearing)
        closing_beats++;
      open_bit[d] = !b.last;
      return;
    end
    if (drop_pending[d]) begin
      ingest_dropped = (ingest_dropped + 1) & 255;
      if (!keep_contiguous(b.keep))
        ingest_format = (ingest_format + 1) & 255;
      if (b.last)
        drop_pending[d] = 0;
      open_bit[d] = 0;
      return;
    end
    open_bit[d] = !b.last;
    n = keep_bytes(b.keep);
    if (!keep_contiguous(b.keep)) begin
      ingest_format = (ingest_format + 1) & 255;
      n = 0;
    end
    if (d < 8) begin
      for (int k = 0; 2 * k < n; k++) begin
        word[7:0] = b.data[16 * k +: 8];
        word[15:8] = (2 * k + 1 < n) ? b.data[16 * k + 8 +: 8] : 8'h00;
        stream[d].push_back(word);
        stream_appended[d]++;
      end
    end else if (keep_contiguous(b.keep) && n != 0) begin
      if (n != 16)
        ingest_format = (ingest_format + 1) & 255;
      else
        execute_command(b);
    end
  endfunction

  function automatic void execute_command(beat_t b);
    int addr;
    int kind;
    int status;
    bit [31:0] value;
    addr = b.data[31:16];
    if (b.data[7:0] == 8'h01) begin
      register_write(addr, b.data[63:32]);
    end else if (b.data[7:0] == 8'h02) begin
      register_expect(addr, kind, status, value);
      if (read_override.exists(b.tag)) begin
        kind = 0;
        value = read_override[b.tag];
      end
      if (read_capture.exists(b.tag))
        kind = 1;
      expect_tag.push_back(b.tag);
      expect_addr.push_back(addr);
      expect_status.push_back(status);
      expect_kind.push_back(kind);
      expect_value.push_back(value);
      expect_alt.push_back(0);
    end else begin
      ingest_format = (ingest_format + 1) & 255;
    end
  endfunction

  // read-back monitor
  function automatic void readback_pair(bit [31:0] word0, bit [31:0] word1);
    int tag;
    int kind;
    int addr;
    int i;
    int w;
    if (expect_tag.size() == 0) begin
      if (readback_logging)
        readback_log.push_back(word0);
      if (!readback_lenient)
        fail($sformatf("read-back %08x %08x with no read outstanding", word0, word1));
      return;
    end
    tag = expect_tag.pop_front();
    kind = expect_kind.pop_front();
    addr = expect_addr.pop_front();
    if (readback_logging)
      readback_log.push_back(word0);
    read_status[tag] = word0[15:0];
    read_value[tag] = word1;
    read_done[tag] = 1;
    if (word0 != {addr[15:0], expect_status[0][15:0]})
      fail($sformatf("read-back word 0 for address %04x: expected %08x, got %08x", addr, {addr[15:0], expect_status[0][15:0]}, word0));
    if (kind == 0 && word1 != expect_value[0])
      fail($sformatf("read-back of address %04x: expected %08x, got %08x", addr, expect_value[0], word1));
    if (kind == 2) begin
      i = (addr - 16'h1000) >> 6;
      w = addr & 63;
      shadow_check(i, w, shadow_state[i][w], shadow_value[i][w], shadow_alternate[i][w], word1, "host read");
    end
    void'(expect_status.pop_front());
    void'(expect_value.pop_front());
    void'(expect_alt.pop_front());
  endfunction

  // eight fab_clk cycles into a reset the read-back port has settled
  // fab_rst_n loses every read not yet taken; core_rst_n alone lets the packet on m_axis finish
  function automatic void readback_cut(bit word0_offered);
    if (readback_cut_fab) begin
      readback_owed = 0;
      readback_phase = 0;
    end else if (readback_phase == 1)
      readback_owed = 1;
    else
      readback_owed = word0_offered ? 2 : 0;
    readback_owed_at_cut = readback_owed;
    while (expect_tag.size() > (readback_owed > 0 ? 1 : 0)) begin
      void'(expect_tag.pop_back());
      void'(expect_kind.pop_back());
      void'(expect_value.pop_back());
      void'(expect_alt.pop_back());
      void'(expect_status.pop_back());
      void'(expect_addr.pop_back());
    end
    readback_lenient = 0;
    readback_closed = 1;
    readback_cut_cycle = -1;
  endfunction

  // m_axis stable until taken
  m_axis_hold : assert property (@(posedge fab_clk) disable iff (!fab_rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tlast))
    else fail($sformatf("m_axis word changed or withdrawn before it was taken (tvalid %b, tdata %08x, tlast %b)",
                        m_axis_tvalid, m_axis_tdata, m_axis_tlast));

  // driver and monitors on fab_clk
  function automatic bit offer_allowed(beat_t b);
    if (b.force_offer)
      return 1;
    if (b.dest < 8)
      return s_axis_dest_ready[b.dest];
    if (b.dest == 15)
      return s_axis_dest_ready[8];
    return s_axis_tready;
  endfunction

  function automatic void push_lane_beat(int i, int words, bit last);
    beat_t b;
    b.data = {$urandom, $urandom, $urandom, $urandom};
    b.keep = 0;
    for (int k = 0; k < words; k++) begin
      b.data[16 * k +: 16] = payload_word(i, lane_words_pushed[i]);
      lane_words_pushed[i]++;
      b.keep[2 * k +: 2] = 2'b11;
    end
    b.dest = i;
    b.last = last;
    b.tag = 0;
    b.force_offer = 0;
    pending[i].push_back(b);
  endfunction

  function automatic void push_words(int i, int words, bit last);
    while (words > 0) begin
      int n;
      n = words > 8 ? 8 : words;
      words -= n;
      push_lane_beat(i, n, last && words == 0);
    end
  endfunction

  function automatic void push_null(int d);
    beat_t b;
    b.data = {$urandom, $urandom, $urandom, $urandom};
    b.keep = 0;
    b.dest = d;
    b.last = 1;
    b.tag = 0;
    b.force_offer = 0;
    pending[d].push_back(b);
  endfunction

  always @(negedge fab_clk) begin
    for (int i = 0; i < lanes; i++) begin
      while (feed_words[i] > 0 && pending[i].size() < 3) begin
        int n;
        n = feed_words[i] > 8 ? 8 : feed_words[i];
        feed_words[i] -= n;
        feed_beats[i]++;
        push_lane_beat(i, n, feed_words[i] == 0 || feed_beats[i] % 5 == 0);
      end
    end

    if (offer_valid && !offer_allowed(offer)) begin
      pending[offer.dest].push_front(offer);
      offer_valid = 0;
    end
    if (!offer_valid && driver_on) begin
      for (int k = 0; k < bound[16]; k++) begin
        int d;
        d = (round_robin + k) % 16;
        if (pending[d].size() > 0 && offer_allowed(pending[d][0])) begin
          offer = pending[d].pop_front();
          offer_valid = 1;
          round_robin = d + 1;
          break;
        end
      end
    end
    if (offer_valid && offer.force_offer) begin
      if (offer.dest < 8 && !s_axis_dest_ready[offer.dest])
        rule_broken = 1;
      if (offer.dest == 15 && !s_axis_dest_ready[8])
        rule_broken = 1;
    end
    s_axis_tvalid <= offer_valid;
    s_axis_tdata <= offer_valid ? offer.data : {$urandom, $urandom, $urandom, $urandom};
    s_axis_tkeep <= offer.keep;
    s_axis_tdest <= offer.dest;
    s_axis_tlast <= offer.last;

    case (mready_mode)
      0: m_axis_tready <= 1;
      1: m_axis_tready <= 0;
      3: m_axis_tready <= mready_budget > 0;
      default: m_axis_tready <= ($urandom % 100) < mready_percent;
    endcase
  end

  always @(posedge fab_clk) begin
    bit finishing;
    finishing = readback_owed > 0;
    if (ingest_in_reset && core_rst_n && fab_rst_n)
      on_ingest_release();
    if (ingest_clearing && !ingest_in_reset && s_axis_tready === 1'b1)
      finish_clear();

    // ingest handshake
    if (s_axis_tvalid && s_axis_tready) begin
      take_beat(offer);
      offer_valid = 0;
    end

    // no new read-back in core_rst_n
    if (readback_closed && !readback_cut_fab && m_axis_tvalid === 1'b1 && readback_owed == 0)
      fail("m_axis offered a read-back word after core_rst_n had acted, beyond the packet already offered");

    // read-back handshake
    if (m_axis_tvalid && m_axis_tready) begin
      if (mready_budget > 0)
        mready_budget--;
      if (readback_owed > 0)
        readback_owed--;
      if (readback_phase == 0) begin
        if (m_axis_tlast && !readback_lenient)
          fail("m_axis_tlast high on word 0 of a read-back");
        readback_word0 = m_axis_tdata;
        readback_phase = 1;
      end else begin
        if (!m_axis_tlast && !readback_lenient)
          fail("m_axis_tlast low on word 1 of a read-back");
        readback_pair(readback_word0, m_axis_tdata);
        readback_phase = 0;
      end
    end

    // ports in reset
    if (ingest_in_reset && fab_cycle > ingest_close_cycle + 4) begin
      if (s_axis_tready !== 1'b0 || s_axis_dest_ready !== 9'd0)
        fail($sformatf("ingest ready high during reset (tready %b, dest_ready %b)", s_axis_tready, s_axis_dest_ready));
    end
    if ((ingest_in_reset || ingest_clearing) && readback_cut_fab && fab_cycle > ingest_close_cycle + 8 && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high during a reset or clear");
    if (readback_cut_cycle >= 0 && fab_cycle > readback_cut_cycle)
      readback_cut(m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);

    // ports open after reset
    if (open_deadline >= 0) begin
      if (fab_cycle - open_release < ingest_earliest && (s_axis_tready !== 1'b0 || s_axis_dest_ready !== 9'd0 || m_axis_tvalid !== 1'b0 && !finishing))
        fail($sformatf("ingest or read-back open %0d fab_clk cycles after reset, earliest %0d", fab_cycle - open_release, ingest_earliest));
      if (s_axis_tready === 1'b1)
        open_seen = 1;
      dest_open_seen = dest_open_seen | s_axis_dest_ready;
      if (fab_cycle >= open_deadline) begin
        if (!open_seen || dest_open_seen != 9'h1ff)
          fail($sformatf("ingest not open %0d fab_clk cycles after reset (tready seen %b, dest_ready seen %b)", 40, open_seen, dest_open_seen));
        open_deadline = -1;
      end
    end

    if (rule_broken && s_axis_tready === 1'b0)
      stall_cycles++;

    // a source that keeps the rule never sees tready low
    if (!ingest_in_reset && open_deadline < 0 && !rule_broken && monitor_on && s_axis_tready !== 1'b1)
      fail("s_axis_tready low for a source that keeps the dest_ready rule");

    if (scan_out !== 18'd0)
      fail("scan_out not 0 in functional mode");
  end

  // tx monitor on the serializer edge
  function automatic bit same_words(ref bit [15:0] a[$], ref bit [15:0] b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[k])
      if (a[k] != b[k])
        return 0;
    return 1;
  endfunction

  function automatic int table_find(int i, int s);
    for (int k = history[i].size() - 1; k >= 0 && k >= history[i].size() - lut_depth; k--) begin
      if (committed[i] - history[i][k].first > 1024)
        break;
      if (history[i][k].seq == s)
        return k;
    end
    return -1;
  endfunction

  function automatic void commit_packet(int i, ref bit [15:0] w[$], input int h);
    packet_record record;
    record = new();
    record.words = w;
    record.first = committed[i];
    record.seq = w[0][7:0];
    record.h0 = h;
    history[i].push_back(record);
    if (history[i].size() > 40)
      void'(history[i].pop_front());
    committed[i] += w[1] + 6;
    next_seq[i] = (next_seq[i] + 1) & 255;
    model_packets[i]++;
  endfunction

  function automatic int first_request(int i);
    foreach (messages[i][k])
      if (messages[i][k].kind == 1)
        return k;
    return -1;
  endfunction

  function automatic int first_read(int i);
    foreach (messages[i][k])
      if (messages[i][k].kind == 3)
        return k;
    return -1;
  endfunction

  // every request ahead of the first tunneled read misses the table
  function automatic bit reads_may_pass(int i);
    int m;
    m = first_read(i);
    if (m < 0)
      return 0;
    for (int k = 0; k < m; k++)
      if (messages[i][k].kind == 1 && table_find(i, messages[i][k].argument) >= 0)
        return 0;
    return 1;
  endfunction

  function automatic bit is_miss(ref bit [15:0] w[$], input int s);
    return w[0][15:8] == 8'hf1 && w[1] == 4 && w[2] == 0 && w[3] == 0 && w[4] == s && w[5] == 0 && w[6] == 0 && w[7] == 0;
  endfunction

  function automatic void serve_request(int i, int k, int h, bit hit, int entry);
    message_record r;
    int bound;
    r = messages[i][k];
    messages[i].delete(k);
    model_requests[i]++;
    bound = r.t + 7;
    if (rx_last_end[i] + 1 > bound)
      bound = rx_last_end[i] + 1;
    // c is t or t+1, so the first replayed word is due in max(t+6, P+1) to max(t+7, P+1)
    if (hit && !r.behind) begin
      served_offset[i].push_back(r.t - rx_last_end[i]);
      if (h < r.t + 6)
        fail($sformatf("lane %0d request for %0d (at crossing output in cycle %0d) served early: first word in cycle %0d, previous packet ended in cycle %0d",
                       i, r.argument, r.t, h, rx_last_end[i]));
    end
    if (h > bound) begin
      late_count++;
      fail($sformatf("lane %0d request for %0d (at crossing output in cycle %0d) served late: first word in cycle %0d, previous packet ended in cycle %0d",
                     i, r.argument, r.t, h, rx_last_end[i]));
    end
    if (!r.behind && rx_last_end[i] <= r.t + 5) begin
      latency_count++;
      if (h - r.t > latency_max)
        latency_max = h - r.t;
    end
    for (int m = 0; m < messages[i].size(); m++)
      if (messages[i][m].kind == 1) begin
        messages[i][m].behind = 1;
        if (messages[i][m].t < h)
          messages[i][m].t = h;
        break;
      end
    replay_queue[i].delete();
    if (hit) begin
      replays_served[i]++;
      replayed_packets[i]++;
      for (int m = entry + 1; m < history[i].size(); m++)
        replay_queue[i].push_back(history[i][m]);
    end else begin
      misses_served[i]++;
      model_misses[i]++;
    end
  endfunction

  function automatic void check_payload(int i, ref bit [15:0] w[$], input int length);
    int reported = 0;
    for (int k = 0; k < length; k++) begin
      if (stream[i].size() == 0) begin
        fail($sformatf("lane %0d video packet seq %0d: payload word %0d with no data sent", i, w[0][7:0], k));
        return;
      end
      if (w[4 + k] != stream[i][0]) begin
        int skip;
        skip = cut_at[i] - stream_consumed[i];
        if (cut_allowed[i] && skip > 0 && skip < stream[i].size() && w[4 + k] == stream[i][skip]) begin
          repeat (skip) void'(stream[i].pop_front());
          stream_consumed[i] += skip;
          cut_allowed[i] = 0;
        end else begin
          payload_errors[i]++;
          if (reported == 0)
            fail($sformatf("lane %0d video packet seq %0d payload word %0d: expected %04x, got %04x", i, w[0][7:0], k, stream[i][0], w[4 + k]));
          reported++;
        end
      end
      void'(stream[i].pop_front());
      stream_consumed[i]++;
      if (stream_consumed[i] >= cut_at[i])
        cut_allowed[i] = 0;
    end
  endfunction

  function automatic void process_packet(int i);
    bit [15:0] w[$];
    int length;
    int h;
    bit [7:0] kind;
    bit [7:0] seq;
    bit [31:0] crc;
    bit [7:0] q [0:15];
    int k;
    int entry;
    bit served;
    message_record r;

    w = rx[i];
    rx[i].delete();
    if (order_log_on)
      order_log[i].push_back(w[0]);
    length = w[1];
    h = rx_h0[i];
    kind = w[0][15:8];
    seq = w[0][7:0];

    crc = crc32_words(w, 0, length + 4);
    if ({w[length + 5], w[length + 4]} != crc)
      fail($sformatf("lane %0d packet type %02x seq %0d: crc expected %08x, got %04x%04x", i, kind, seq, crc, w[length + 5], w[length + 4]));
    rs_parity(w, 0, length + 6, q);
    for (int j = 0; j < lanes; j++)
      if (w[length + 6 + j] != {q[2 * j + 1], q[2 * j]}) begin
        fail($sformatf("lane %0d packet type %02x seq %0d: parity word R%0d expected %04x, got %04x", i, kind, seq, j, {q[2 * j + 1], q[2 * j]}, w[length + 6 + j]));
        break;
      end

    // service of the oldest outstanding request
    served = 0;
    k = first_request(i);
    if (k >= 0 && h > messages[i][k].t) begin
      r = messages[i][k];
      entry = table_find(i, r.argument);
      if (entry < 0 && seq == r.argument[7:0])
        for (int m = history[i].size() - 1; m >= 0 && m >= history[i].size() - 40; m--)
          if (history[i][m].seq == r.argument && same_words(w, history[i][m].words)) begin
            fail($sformatf("lane %0d replayed packet %0d, %0d packets back (first word %0d words back), no longer in the table of %0d",
                           i, r.argument, history[i].size() - m, committed[i] - history[i][m].first, lut_depth));
            entry = m;
            break;
          end
      if (entry >= 0 && same_words(w, history[i][entry].words)) begin
        serve_request(i, k, h, 1, entry);
        served = 1;
      end else if (is_miss(w, r.argument) && seq == next_seq[i]) begin
        if (entry >= 0)
          fail($sformatf("lane %0d sent a miss for %0d, which is in the table (first word %0d words back, %0d entries newer)",
                         i, r.argument, committed[i] - history[i][entry].first, history[i].size() - 1 - entry));
        serve_request(i, k, h, 0, 0);
        commit_packet(i, w, h);
        served = 1;
      end else if (h >= r.t + 4) begin
        // a miss may trail one video packet already prepared and a shadow response that waits with it
        if (entry < 0 && kind == 8'hf0 && reads_may_pass(i))
          ;
        else if (entry < 0 && kind < 8'hf0 && r.passed == 0) begin
          // the miss has cut any replay short, and a new line leaves only once the replay has ended
          messages[i][k].passed = 1;
          replay_queue[i].delete();
        end else
          fail($sformatf("lane %0d packet type %02x seq %0d started in cycle %0d while the request for %0d (%0s) waits since cycle %0d",
                         i, kind, seq, h, r.argument, entry >= 0 ? "in the table" : "not in the table", r.t));
      end
    end
    if (served) begin
      if (rx_gaps[i] != 0)
        fail($sformatf("lane %0d replayed or miss packet seq %0d has idle cycles", i, seq));
      return;
    end

    // go-back-N continuation
    if (replay_queue[i].size() > 0) begin
      packet_record expected;
      // a replayed header that reaches the pins in c+3 or later is held back, as a new one is (c is t or t+1)
      if (k >= 0 && !messages[i][k].behind && h >= messages[i][k].t + 4)
        fail($sformatf("lane %0d went on replaying in cycle %0d after the request for %0d at the crossing output in cycle %0d",
                       i, h, messages[i][k].argument, messages[i][k].t));
      expected = replay_queue[i].pop_front();
      replayed_packets[i]++;
      if (!same_words(w, expected.words))
        fail($sformatf("lane %0d replay: expected packet seq %0d again, got type %02x seq %0d", i, expected.seq, kind, seq));
      if (rx_gaps[i] != 0)
        fail($sformatf("lane %0d replayed packet seq %0d has idle cycles", i, seq));
      return;
    end

    // new packet
    if (seq != next_seq[i])
      fail($sformatf("lane %0d new packet type %02x: sequence expected %0d, got %0d", i, kind, next_seq[i], seq));
    if (kind == 8'hf0) begin
      int m;
      control_packets[i]++;
      m = first_read(i);
      if (m < 0) begin
        fail($sformatf("lane %0d shadow read response with no tunneled read outstanding", i));
      end else begin
        r = messages[i][m];
        if (first_request(i) >= 0 && first_request(i) < m && !reads_may_pass(i))
          fail($sformatf("lane %0d shadow read executed ahead of an earlier retransmission request", i));
        if (length != 4 || w[2] != 0 || w[3] != 0 || w[4] != r.argument || w[7] != 0)
          fail($sformatf("lane %0d shadow read response format: %p", i, w));
        else
          shadow_check(i, r.argument, r.state, r.value, r.alternate, {w[6], w[5]}, "tunneled read");
        messages[i].delete(m);
      end
      if (rx_gaps[i] != 0)
        fail($sformatf("lane %0d control packet has idle cycles", i));
    end else if (kind == 8'hf1) begin
      fail($sformatf("lane %0d retransmission miss packet for %0d with no request outstanding that misses", i, w[4]));
    end else begin
      int m;
      video_packets[i]++;
      if (enable_state[i] == 0 && h > enable_settled[i] + 8)
        fail($sformatf("lane %0d video packet seq %0d started in cycle %0d while disabled since cycle %0d", i, seq, h, enable_settled[i]));
      m = first_read(i);
      if (m >= 0 && (first_request(i) < 0 || first_request(i) > m) && h > messages[i][m].t + 32)
        fail($sformatf("lane %0d video packet sent in cycle %0d ahead of the response to a shadow read taken in cycle %0d", i, h, messages[i][m].t));
      if (line_number[i] == 0) begin
        act_length[i] = snap_length[i];
        act_period[i] = snap_period[i];
        act_type[i] = snap_type[i];
        act_lines[i] = snap_lines[i];
        frame_number[i] = frame_count[i];
        frame_count[i]++;
      end
      if (kind != act_type[i][7:0] || length != act_length[i] || w[2] != frame_number[i][15:0] || w[3] != line_number[i][15:0])
        fail($sformatf("lane %0d video packet seq %0d header: expected type %02x L %0d frame %0d line %0d, got %02x %0d %0d %0d",
                       i, seq, act_type[i], act_length[i], frame_number[i] & 16'hffff, line_number[i], kind, length, w[2], w[3]));
      if (last_video_h0[i] >= 0 && h - last_video_h0[i] < last_video_period[i])
        fail($sformatf("lane %0d video packets %0d cycles apart, LINE_PERIOD %0d", i, h - last_video_h0[i], last_video_period[i]));
      if (last_video_h0[i] >= 0 && blank_limit[i] > 0 && h - last_video_h0[i] > last_video_period[i] + blank_limit[i])
        fail($sformatf("lane %0d video packets %0d cycles apart with data queued, LINE_PERIOD %0d", i, h - last_video_h0[i], last_video_period[i]));
      check_payload(i, w, length);
      model_underruns[i] += rx_gaps[i];
      line_number[i]++;
      if (line_number[i] >= (act_lines[i] == 0 ? 1 : act_lines[i]))
        line_number[i] = 0;
      last_video_h0[i] = h;
      last_video_period[i] = act_period[i];
    end
    if (kind != 8'hf0 && kind != 8'hf1 && kind >= 8'hf0)
      fail($sformatf("lane %0d video packet with a reserved type %02x", i, kind));
    commit_packet(i, w, h);
    new_start_offset.push_back(h);
  endfunction

  always @(negedge core_clk) begin
    if (core_cycle >= tx_ignore_until && monitor_on) begin
      for (int i = 0; i < lanes; i++) begin
        bit valid;
        bit [15:0] word;
        valid = tx_valid[i];
        word = tx_data[16 * i +: 16];
        if (core_in_reset && valid)
          fail($sformatf("lane %0d tx_valid high during core reset", i));
        if (window_start >= 0 && core_cycle >= window_start && core_cycle < window_end) begin
          window_words[i] += valid;
        end
        if (!valid) begin
          if (word != 0)
            fail($sformatf("lane %0d tx_data %04x while tx_valid is low", i, word));
          if (rx[i].size() > 0) begin
            if (rx[i].size() >= 4 && rx[i].size() < 4 + rx[i][1]) begin
              rx_gaps[i]++;
            end else begin
              fail($sformatf("lane %0d idle cycle after word %0d of a packet (type %02x, L %0d)", i, rx[i].size(), rx[i][0][15:8], rx[i].size() > 1 ? rx[i][1] : 0));
              rx[i].delete();
            end
          end
        end else begin
          if (rx[i].size() == 0) begin
            rx_h0[i] = core_cycle;
            rx_gaps[i] = 0;
            snap_length[i] = pend_length[i];
            snap_period[i] = pend_period[i];
            snap_type[i] = pend_type[i];
            snap_lines[i] = pend_lines[i];
          end
          rx[i].push_back(word);
          if (rx[i].size() == 2 && (word == 0 || word > 112)) begin
            fail($sformatf("lane %0d packet with length word %0d", i, word));
            rx[i].delete();
          end else if (rx[i].size() >= 2 && rx[i].size() == rx[i][1] + 14) begin
            process_packet(i);
            rx_last_end[i] = core_cycle;
          end
          rx_last_word[i] = core_cycle;
        end
      end
    end
  end

  // forwarded clocks follow core_clk inverted
  // from power-up tx_fclk may stand still until the fourth rising edge after core_rst_n is first asserted
  bit fclk_running = 0;

  initial begin
    wait (core_rst_n === 1'b0);
    repeat (4) @(posedge core_clk);
    fclk_running = 1;
  end

  always @(posedge core_clk) begin
    #(core_period / 4);
    if (fclk_running && !test_mode && tx_fclk !== 8'h00)
      fail($sformatf("tx_fclk %b while core_clk is high", tx_fclk));
  end

  always @(negedge core_clk) begin
    #(core_period / 4);
    if (fclk_running && !test_mode && tx_fclk !== 8'hff)
      fail($sformatf("tx_fclk %b while core_clk is low", tx_fclk));
  end

  // upstream drivers
  frame_t up_queue [8][$];
  logic [3:0] up_nibble [8] = '{default: 4'd0};
  logic up_valid_drive [8] = '{default: 1'b0};
  bit up_busy [8];
  frame_t up_current [8];
  int up_index [8];
  int up_gap [8];
  bit up_last_pending [8];
  bit up_abort [8];
  bit up_reset_release [8] = '{default: 1'b0};
  int up_frames_sent [8];
  int up_last_t [8];
  realtime up_frame_start [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_up_pins
    assign up_data[4 * lane +: 4] = up_nibble[lane];
    assign up_valid[lane] = up_valid_drive[lane];
  end

  function automatic void register_message(int i, frame_t f, int t);
    message_record r;
    up_last_t[i] = t;
    case (f.outcome)
      1: begin
        if (f.optional)
          slack_up_crc[i]++;
        else
          model_up_crc[i]++;
      end
      2, 3: begin
        if (f.optional)
          slack_up_frame[i]++;
        else
          model_up_frame[i]++;
      end
      // sent before the port can open: never executed, its tail may end as a frame cut short
      4: slack_up_frame[i]++;
      default: begin
        case (f.kind)
          1, 3: begin
            r = new();
            r.kind = f.kind;
            r.argument = (f.kind == 3) ? f.argument[5:0] : f.argument;
            r.t = t;
            r.behind = 0;
            r.passed = 0;
            r.optional = f.optional;
            if (f.kind == 1) begin
              foreach (messages[i][m])
                if (messages[i][m].kind == 1)
                  r.behind = 1;
            end else begin
              r.state = shadow_state[i][f.argument[5:0]];
              r.value = shadow_value[i][f.argument[5:0]];
              r.alternate = shadow_alternate[i][f.argument[5:0]];
            end
            messages[i].push_back(r);
          end
          2: shadow_write(i, f.argument[5:0], f.data, i, t, f.optional);
          4: begin
            if (f.optional)
              gpio_alternate[i] = f.data[7:0];
            else begin
              model_gpio[i] = f.data[7:0];
              gpio_alternate[i] = -1;
            end
          end
          default: ;
        endcase
      end
    endcase
  endfunction

  for (genvar lane = 0; lane < 8; lane++) begin : g_up_driver
    initial begin
      up_busy[lane] = 0;
      up_gap[lane] = 0;
      up_last_pending[lane] = 0;
      up_abort[lane] = 0;
      up_frames_sent[lane] = 0;
    end

    always @(negedge up_clk[lane]) begin
      if (up_abort[lane]) begin
        if (up_busy[lane])
          up_gap[lane] = 1;
        up_busy[lane] = 0;
        up_abort[lane] = 0;
      end
      if (up_reset_release[lane] && !up_rst_n[lane])
        up_gap[lane] = 10;
      if (up_rst_n[lane])
        up_reset_release[lane] = 0;
      if (!up_busy[lane] && up_gap[lane] > 0)
        up_gap[lane]--;
      else if (!up_busy[lane] && up_queue[lane].size() > 0) begin
        up_current[lane] = up_queue[lane].pop_front();
        up_busy[lane] = 1;
        up_index[lane] = 0;
        up_frame_start[lane] = $realtime;
      end
      if (up_busy[lane]) begin
        up_valid_drive[lane] <= 1;
        up_nibble[lane] <= up_current[lane].bits[63 - 4 * up_index[lane] -: 4];
        up_index[lane]++;
        if (up_index[lane] == up_current[lane].nibbles) begin
          up_busy[lane] = 0;
          up_last_pending[lane] = 1;
          up_gap[lane] = up_current[lane].gap;
        end
      end else begin
        up_valid_drive[lane] <= 0;
        up_nibble[lane] <= 4'($urandom);
      end
    end

    always @(posedge up_clk[lane]) begin
      if (up_last_pending[lane]) begin
        up_last_pending[lane] = 0;
        up_frames_sent[lane]++;
        register_message(lane, up_current[lane], core_cycle + 3);
      end
    end
  end

  function automatic void send_frame(int i, bit [3:0] kind, bit [7:0] argument, bit [31:0] data, int outcome = 0, int gap = 1, bit optional = 0);
    frame_t f;
    f.kind = kind;
    f.argument = argument;
    f.data = data;
    f.bits = up_frame(kind, argument, data);
    f.nibbles = 16;
    f.gap = gap;
    f.outcome = outcome;
    f.optional = optional;
    if (outcome == 1)
      f.bits[15:0] = f.bits[15:0] ^ (16'h1 << ($urandom % 16));
    if (outcome == 3) begin
      f.nibbles = 4 + $urandom % 12;
      if (f.gap == 0)
        f.gap = 1;
    end
    up_queue[i].push_back(f);
  endfunction

  // reserved bits 59:56 or an unknown type, with a good crc
  function automatic void send_bad_type(int i, bit [3:0] kind, bit [3:0] reserved);
    frame_t f;
    bit [47:0] field;
    field = {kind, reserved, 8'h12, 32'h3456789a};
    f.bits = {field, crc16_ccitt(field)};
    f.nibbles = 16;
    f.gap = 1;
    f.outcome = 2;
    f.optional = 0;
    f.kind = kind;
    up_queue[i].push_back(f);
  endfunction

  task automatic up_wait_idle(int i);
    int guard;
    guard = 0;
    while ((up_queue[i].size() > 0 || up_busy[i] || up_last_pending[i] || up_gap[i] > 0 || up_scheduled[i] > 0) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  task automatic up_wait_all();
    for (int i = 0; i < lanes; i++)
      up_wait_idle(i);
  endtask

  // configuration access
  function automatic int cfg_command(bit [7:0] opcode, bit [15:0] addr, bit [31:0] data, bit [15:0] keep = 16'hffff, bit last = 1);
    beat_t b;
    b.data = {$urandom, $urandom, data, addr, 8'h00, opcode};
    b.keep = keep;
    b.dest = 15;
    b.last = last;
    b.tag = next_tag++;
    b.force_offer = 0;
    pending[15].push_back(b);
    return b.tag;
  endfunction

  function automatic void cfg_write(bit [15:0] addr, bit [31:0] data);
    void'(cfg_command(8'h01, addr, data));
  endfunction

  function automatic int cfg_read(bit [15:0] addr);
    int tag;
    tag = cfg_command(8'h02, addr, 0);
    read_addr_of[tag] = addr;
    return tag;
  endfunction

  function automatic int cfg_read_expect(bit [15:0] addr, bit [31:0] value);
    int tag;
    tag = next_tag;
    read_override[tag] = value;
    return cfg_read(addr);
  endfunction

  task automatic wait_read(int tag, output bit [31:0] value);
    int guard;
    guard = 0;
    while (!read_done.exists(tag) && guard < 20000) begin
      @(posedge fab_clk);
      guard++;
    end
    if (!read_done.exists(tag)) begin
      fail($sformatf("no read-back for the read of address %04x", read_addr_of[tag]));
      value = 0;
    end else
      value = read_value[tag];
  endtask

  task automatic cfg_read_wait(bit [15:0] addr, output bit [31:0] value);
    int tag;
    tag = cfg_read(addr);
    wait_read(tag, value);
  endtask

  task automatic cfg_read_capture(bit [15:0] addr, output bit [31:0] value);
    int tag;
    read_capture[next_tag] = 1;
    tag = cfg_read(addr);
    wait_read(tag, value);
  endtask

  // every earlier command has executed once this returns
  // long sequences run in a process of their own and callers wait for it, because
  // the simulator inlines a task at every call and the build would grow past 40 MB of C++
  bit cfg_sync_request = 0;

  task automatic cfg_sync();
    cfg_sync_request = 1;
    wait (cfg_sync_request == 0);
  endtask

  initial forever begin
    wait (cfg_sync_request == 1);
    cfg_sync_body();
    cfg_sync_request = 0;
  end

  task automatic cfg_sync_body();
    bit [31:0] value;
    cfg_read_wait(16'h0000, value);
    for (int i = 0; i < lanes; i++)
      if (enable_state[i] == 2) begin
        enable_state[i] = pend_enable[i];
        enable_settled[i] = core_cycle;
      end
  endtask

  task automatic lane_setup(int i, int length, int period, int kind, int lines, int enable);
    cfg_write(16'h0101 + 16'h20 * i, length);
    cfg_write(16'h0102 + 16'h20 * i, period);
    cfg_write(16'h0103 + 16'h20 * i, kind);
    cfg_write(16'h0104 + 16'h20 * i, lines);
    cfg_write(16'h0100 + 16'h20 * i, enable);
  endtask

  task automatic set_enable(int i, int enable);
    cfg_write(16'h0100 + 16'h20 * i, enable);
  endtask

  // resets
  function automatic void on_core_reset_start();
    core_in_reset = 1;
    for (int i = 0; i < lanes; i++)
      if (up_busy[i] || up_last_pending[i] || up_queue[i].size() > 0) begin
        slack_up_frame_next[i]++;
        slack_up_crc_next[i]++;
      end
    tx_ignore_until = core_cycle + 6;
    for (int i = 0; i < lanes; i++) begin
      reset_lane_model(i);
      stream[i].delete();
      cut_allowed[i] = 0;
      stream_consumed[i] = stream_appended[i];
      foreach (messages[i][m])
        messages[i][m].optional = 1;
      messages[i].delete();
    end
    scratch = 0;
    scratch_state = 1;
  endfunction

  function automatic void on_fab_reset_start();
    ingest_dropped = 0;
    closing_beats = 0;
    ingest_bad_dest = 0;
    ingest_format = 0;
    for (int i = 0; i < lanes; i++) begin
      cut_at[i] = stream_appended[i];
      cut_allowed[i] = 1;
    end
  endfunction

  function automatic void on_ingest_close();
    if (!ingest_in_reset) begin
      ingest_in_reset = 1;
      ingest_close_cycle = fab_cycle;
    end
    ingest_clearing = 1;
    readback_lenient = fab_clearing || !fab_rst_n;
    readback_cut_fab = fab_clearing || !fab_rst_n;
    readback_cut_cycle = ingest_close_cycle + 8;
    open_deadline = -1;
    offer_valid = 0;
  endfunction

  // after the later reset rises
  function automatic void on_ingest_release();
    ingest_in_reset = 0;
    open_deadline = fab_cycle + 40;
    open_release = fab_cycle;
    open_seen = 0;
    dest_open_seen = 0;
  endfunction

  task automatic wait_ingest_open();
    int guard;
    guard = 0;
    while (ingest_clearing && guard < 100) begin
      @(posedge fab_clk);
      guard++;
    end
  endtask

  function automatic void finish_clear();
    for (int d = 0; d < bound[9]; d++) begin
      if (fab_clearing)
        drop_pending[d] = 1;
      else if (core_clearing)
        drop_pending[d] = drop_pending[d] | open_bit[d];
      if (fab_clearing || core_clearing)
        open_bit[d] = 0;
    end
    ingest_clearing = 0;
    fab_clearing = 0;
    core_clearing = 0;
    readback_closed = 0;
  endfunction

  // assert a combination of resets; lengths in cycles of each domain
  bit apply_resets_request = 0;
  bit apply_resets_do_core;
  bit apply_resets_do_fab;
  bit [7:0] apply_resets_do_up;
  int apply_resets_core_length;
  int apply_resets_fab_length;
  int apply_resets_up_length;

  task automatic apply_resets(bit do_core, bit do_fab, bit [7:0] do_up, int core_length = 8, int fab_length = 8, int up_length = 4);
    apply_resets_do_core = do_core;
    apply_resets_do_fab = do_fab;
    apply_resets_do_up = do_up;
    apply_resets_core_length = core_length;
    apply_resets_fab_length = fab_length;
    apply_resets_up_length = up_length;
    apply_resets_request = 1;
    wait (apply_resets_request == 0);
  endtask

  initial forever begin
    wait (apply_resets_request == 1);
    apply_resets_body();
    apply_resets_request = 0;
  end

  task automatic apply_resets_body();
    #(0.13);
    if (apply_resets_do_core) begin
      core_rst_n = 0;
      on_core_reset_start();
      core_clearing = 1;
    end
    if (apply_resets_do_fab) begin
      fab_rst_n = 0;
      on_fab_reset_start();
      fab_clearing = 1;
    end
    if (apply_resets_do_core || apply_resets_do_fab)
      on_ingest_close();
    for (int i = 0; i < lanes; i++)
      if (apply_resets_do_up[i]) begin
        up_rst_n[i] = 0;
        up_abort[i] = 1;
        up_reset_release[i] = 1;
      end
    fork
      begin
        if (apply_resets_do_core) begin
          repeat (apply_resets_core_length) @(posedge core_clk);
          #(0.21);
          core_rst_n = 1;
          core_in_reset = 0;
        end
      end
      begin
        if (apply_resets_do_fab) begin
          repeat (apply_resets_fab_length) @(posedge fab_clk);
          #(0.17);
          fab_rst_n = 1;
        end
      end
      begin
        int start [8];
        bit [7:0] left;
        for (int i = 0; i < lanes; i++)
          start[i] = up_edges[i];
        left = apply_resets_do_up;
        while (left != 0) begin
          @(negedge core_clk);
          for (int i = 0; i < lanes; i++)
            if (left[i] && up_edges[i] >= start[i] + apply_resets_up_length) begin
              left[i] = 0;
              fork
                automatic int lane = i;
                begin
                  #(3.0);
                  up_rst_n[lane] = 1;
                end
              join_none
            end
        end
        #(4.0);
      end
    join
  endtask

  // power-up: every reset together, then the null last beat to each destination
  bit bring_up_request = 0;
  int bring_up_core_length;
  int bring_up_fab_length;
  int bring_up_up_length;

  task automatic bring_up(int core_length = 12, int fab_length = 12, int up_length = 6);
    bring_up_core_length = core_length;
    bring_up_fab_length = fab_length;
    bring_up_up_length = up_length;
    bring_up_request = 1;
    wait (bring_up_request == 0);
  endtask

  initial forever begin
    wait (bring_up_request == 1);
    bring_up_body();
    bring_up_request = 0;
  end

  task automatic bring_up_body();
    core_rst_n = 0;
    fab_rst_n = 0;
    up_rst_n = 0;
    on_core_reset_start();
    on_fab_reset_start();
    core_clearing = 1;
    fab_clearing = 1;
    on_ingest_close();
    ingest_close_cycle = 0;
    for (int i = 0; i < lanes; i++)
      cut_allowed[i] = 0;
    fork
      begin
        repeat (bring_up_core_length) @(posedge core_clk);
        #(0.21);
        core_rst_n = 1;
        core_in_reset = 0;
      end
      begin
        repeat (bring_up_fab_length) @(posedge fab_clk);
        #(0.17);
        fab_rst_n = 1;
      end
      begin
        repeat (bring_up_up_length) @(posedge up_clk[7]);
        #(3.0);
        up_rst_n = 8'hff;
      end
    join
    monitor_on = 1;
    tx_ignore_until = core_cycle + 2;
    wait_ingest_open();
    for (int d = 0; d < lanes; d++)
      push_null(d);
    push_null(15);

    // table depth from CAPABILITY
    // the reader's row limit for a replay that starts at the write pointer (1024 words back) is
    // never reached at depth 8, since eight packets of at most 118 words span 944 words. Only the
    // window_row run, built with BENCH_LUT_DEPTH, reaches it and the row being filled.
    if (!lut_depth_read) begin
      bit [31:0] value;
      cfg_read_capture(16'h0001, value);
      if (value != design_lut_depth)
        fail($sformatf("CAPABILITY %08x, LUT_DEPTH is %0d", value, design_lut_depth));
      if (value[7:0] != 0 && value[31:8] == 0)
        lut_depth = value[7:0];
      lut_depth_read = 1;
    end
  endtask

  task automatic null_all();
    for (int d = 0; d < lanes; d++)
      push_null(d);
    push_null(15);
  endtask

  // idle: nothing pending anywhere and every lane quiet
  bit wait_quiet_request = 0;
  int wait_quiet_quiet;
  int wait_quiet_limit;

  task automatic wait_quiet(int quiet = 300, int limit = 6000);
    wait_quiet_quiet = quiet;
    wait_quiet_limit = limit;
    wait_quiet_request = 1;
    wait (wait_quiet_request == 0);
  endtask

  initial forever begin
    wait (wait_quiet_request == 1);
    wait_quiet_body();
    wait_quiet_request = 0;
  end

  task automatic wait_quiet_body();
    int still;
    int guard;
    still = 0;
    guard = 0;
    while (still < wait_quiet_quiet && guard < wait_quiet_limit) begin
      bit busy;
      @(negedge core_clk);
      guard++;
      busy = offer_valid || up_busy.or() != 0;
      for (int d = 0; d < bound[16]; d++)
        if (pending[d].size() > 0)
          busy = 1;
      for (int i = 0; i < lanes; i++) begin
        if (feed_words[i] > 0 || rx[i].size() > 0 || tx_valid[i] || up_queue[i].size() > 0 || up_busy[i] || up_last_pending[i] || up_scheduled[i] > 0)
          busy = 1;
        foreach (messages[i][m])
          if (!messages[i][m].optional)
            busy = 1;
      end
      still = busy ? 0 : still + 1;
    end
    if (still < wait_quiet_quiet)
      fail("design did not go quiet");
  endtask

  // leftovers: optional messages that never showed
  function automatic void forget_optional();
    for (int i = 0; i < lanes; i++) begin
      for (int m = messages[i].size() - 1; m >= 0; m--)
        if (messages[i][m].optional)
          messages[i].delete(m);
      if (messages[i].size() != 0)
        fail($sformatf("lane %0d: %0d upstream messages never served", i, messages[i].size()));
      messages[i].delete();
    end
  endfunction

  function automatic void check_streams();
    for (int i = 0; i < lanes; i++)
      if (enable_state[i] == 1 && stream[i].size() != 0)
        fail($sformatf("lane %0d: %0d payload words sent to the lane never appeared (%0d words of a packet of length %0d at the pins)",
                       i, stream[i].size(), rx[i].size(), rx[i].size() > 1 ? rx[i][1] : 0));
  endfunction

  function automatic bit [31:0] lane_status_expect(int i);
    return {29'd0, 1'b0, up_running[i], enable_state[i] == 1};
  endfunction

  // counters and copies against the model, with the design quiet
  bit check_registers_request = 0;

  task automatic check_registers();
    check_registers_request = 1;
    wait (check_registers_request == 0);
  endtask

  initial forever begin
    wait (check_registers_request == 1);
    check_registers_body();
    check_registers_request = 0;
  end

  task automatic check_registers_body();
    int tag_list [$];
    bit [31:0] value;
    int i;
    forget_optional();
    check_streams();
    cfg_sync();
    void'(cfg_read(16'h0000));
    void'(cfg_read(16'h0001));
    if (closing_beats == 0)
      void'(cfg_read_expect(16'h0002, ingest_dropped));
    else
      tag_list.push_back(cfg_read(16'h0002));
    void'(cfg_read_expect(16'h0003, ingest_bad_dest));
    void'(cfg_read_expect(16'h0004, ingest_format));
    for (i = 0; i < lanes; i++) begin
      bit [15:0] base;
      base = 16'h0100 + 16'h20 * i;
      void'(cfg_read_expect(base + 8, enable_state[i] == 1));
      void'(cfg_read_expect(base + 9, act_length[i]));
      void'(cfg_read_expect(base + 10, act_period[i]));
      void'(cfg_read_expect(base + 11, act_type[i]));
      void'(cfg_read_expect(base + 12, act_lines[i]));
      void'(cfg_read_expect(base + 16, frame_count[i] & 16'hffff));
      void'(cfg_read_expect(base + 17, lane_status_expect(i)));
      void'(cfg_read_expect(base + 18, model_underruns[i] & 16'hffff));
      void'(cfg_read_expect(base + 19, model_packets[i] & 16'hffff));
      void'(cfg_read_expect(base + 20, model_requests[i] & 16'hffff));
      void'(cfg_read_expect(base + 21, model_misses[i] & 16'hffff));
      if (slack_up_crc[i] == 0)
        void'(cfg_read_expect(base + 22, model_up_crc[i] & 16'hffff));
      else
        tag_list.push_back(cfg_read(base + 22));
      if (slack_up_frame[i] == 0)
        void'(cfg_read_expect(base + 23, model_up_frame[i] & 16'hffff));
      else
        tag_list.push_back(cfg_read(base + 23));
      if (gpio_alternate[i] < 0)
        void'(cfg_read_expect(base + 24, model_gpio[i]));
      else
        tag_list.push_back(cfg_read(base + 24));
      void'(cfg_read(base + 5));
    end
    for (int n = 0; n < tag_list.size(); n++) begin
      int addr;
      wait_read(tag_list[n], value);
      addr = read_addr_of[tag_list[n]];
      i = (addr - 16'h0100) >> 5;
      if (addr == 2) begin
        if (value < ingest_dropped || value > ingest_dropped + closing_beats)
          fail($sformatf("INGEST_DROPPED %0d, expected %0d to %0d", value, ingest_dropped, ingest_dropped + closing_beats));
        else begin
          ingest_dropped = value;
          closing_beats = 0;
        end
        continue;
      end
      case (addr & 31)
        22: if (value < model_up_crc[i] || value > model_up_crc[i] + slack_up_crc[i])
          fail($sformatf("lane %0d UP_CRC_ERRORS %0d, expected %0d to %0d", i, value, model_up_crc[i], model_up_crc[i] + slack_up_crc[i]));
        23: if (value < model_up_frame[i] || value > model_up_frame[i] + slack_up_frame[i])
          fail($sformatf("lane %0d UP_FRAME_ERRORS %0d, expected %0d to %0d", i, value, model_up_frame[i], model_up_frame[i] + slack_up_frame[i]));
        24: if (value != model_gpio[i] && value != gpio_alternate[i])
          fail($sformatf("lane %0d GPIO %02x, expected %02x or %02x", i, value, model_gpio[i], gpio_alternate[i]));
        default: ;
      endcase
    end
    cfg_sync();
    for (i = 0; i < lanes; i++) begin
      if (slack_up_crc[i] != 0 || slack_up_frame[i] != 0 || gpio_alternate[i] >= 0) begin
        bit [15:0] base;
        base = 16'h0100 + 16'h20 * i;
        cfg_read_wait(base + 22, value);
        model_up_crc[i] = value;
        cfg_read_wait(base + 23, value);
        model_up_frame[i] = value;
        cfg_read_wait(base + 24, value);
        model_gpio[i] = value;
        slack_up_crc[i] = 0;
        slack_up_frame[i] = 0;
        gpio_alternate[i] = -1;
      end
    end
  endtask

  // wait until lane i has sent n more video packets
  task automatic wait_video(int i, int n, int limit = 20000);
    int target;
    int guard;
    target = video_packets[i] + n;
    if (n < 0)
      target = -n;
    guard = 0;
    while (video_packets[i] < target && guard < limit) begin
      @(negedge core_clk);
      guard++;
    end
    if (video_packets[i] < target)
      fail($sformatf("lane %0d sent no video packet for %0d cycles", i, limit));
  endtask

  task automatic wait_all_video(int n, bit [7:0] mask = 8'hff);
    int target [8];
    for (int i = 0; i < lanes; i++)
      target[i] = video_packets[i] + n;
    for (int i = 0; i < lanes; i++)
      if (mask[i])
        wait_video(i, -target[i]);
  endtask

  task automatic wait_lane_idle(int i, int quiet = 40);
    int still;
    int guard;
    still = 0;
    guard = 0;
    while (still < quiet && guard < 20000) begin
      @(negedge core_clk);
      guard++;
      still = (tx_valid[i] || rx[i].size() > 0 || pending[i].size() > 0 || feed_words[i] > 0 || replay_queue[i].size() > 0) ? 0 : still + 1;
    end
    if (still < quiet)
      fail($sformatf("lane %0d did not go idle (%0d beats pending, %0d words at the pins, %0d packets left to replay)",
                     i, pending[i].size(), rx[i].size(), replay_queue[i].size()));
  endtask

  // the request appears at the crossing output in cycle t, so ask for a frame that ends then
  task automatic align_frame(int i, int t);
    up_align_time[i] = real'(t - 3) - 620.0 - up_period;
    while (up_align_time[i] < $realtime + 2 * up_period)
      up_align_time[i] += up_period;
    up_align_request[i] = 1;
  endtask

  // request the oldest table entry of a lane that sends back-to-back packets of length words
  // the request lands mid-packet at least lead cycles ahead and is served when that packet ends
  task automatic request_oldest(int i, int length, int lead, output int asked, output int offset);
    packet_record last;
    int span;
    int k;
    int t;
    last = history[i][history[i].size() - 1];
    span = length + 14;
    k = 1;
    while (last.h0 + k * span + span / 2 < core_cycle + lead)
      k++;
    t = last.h0 + k * span + span / 2;
    asked = (last.seq + k - lut_depth + 1) & 255;
    offset = (last.first + (k - lut_depth + 1) * (length + 6)) % 4;
    request_at(i, t, asked[7:0]);
  endtask

  // a request at the crossing output in cycle t, sent with the lane's upstream queue idle
  task automatic request_at(int i, int t, bit [7:0] number);
    while (request_armed[i])
      @(negedge core_clk);
    request_time[i] = t;
    request_number[i] = number;
    up_scheduled[i]++;
    request_armed[i] = 1;
  endtask

  int request_time [8];
  bit [7:0] request_number [8];
  bit request_armed [8] = '{default: 1'b0};

  for (genvar lane = 0; lane < 8; lane++) begin : g_request
    initial forever begin
      wait (request_armed[lane] == 1);
      align_frame(lane, request_time[lane]);
      wait (up_align_request[lane] == 0);
      while ($realtime < up_align_time[lane] + 1.0)
        @(negedge core_clk);
      send_frame(lane, 4'h1, request_number[lane], $urandom);
      up_scheduled[lane]--;
      request_armed[lane] = 0;
    end
  end

  // latency from a pushed beat to its packet start on an idle lane
  task automatic calibrate(int i, int length, output int delay);
    int start;
    int count_before;
    count_before = video_packets[i];
    @(negedge fab_clk);
    start = core_cycle;
    push_words(i, length, 1);
    for (int guard = 0; guard < 2000 && video_packets[i] == count_before; guard++)
      @(negedge core_clk);
    delay = last_video_h0[i] - start;
  endtask

  // runs
  task automatic run_workload();
    int length;
    int started;
    int lowest;
    int lowest_lane;
    int oldest;
    int predicted;
    bit [31:0] value;
    int tags [$];

    length = 112;
    bring_up();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, 0, 8'h2b + i, 8, 0);
    cfg_write(16'h0005, 32'hcafe0001);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      feed_words[i] = length * 400;
    wait_fab(200);
    for (int i = 0; i < lanes; i++)
      set_enable(i, 1);
    cfg_sync();

    started = 0;
    while (started != 8'hff) begin
      @(negedge core_clk);
      for (int i = 0; i < lanes; i++)
        if (video_packets[i] > 0)
          started |= 1 << i;
    end
    wait_core(300);
    window_start = core_cycle + 1;
    window_end = window_start + 6000;
    for (int i = 0; i < lanes; i++) begin
      window_words[i] = 0;
    end

    // replay of the whole table on lane 3, from its oldest entry
    wait_core(200);
    request_oldest(3, length, 800, predicted, oldest);

    // read-back held low with reads queued
    wait_core(600);
    mready_mode = 1;
    cfg_write(16'h0005, 32'h5ca1ab1e);
    for (int n = 0; n < bound[12]; n++)
      tags.push_back(cfg_read(n % 3 == 0 ? 16'h0005 : 16'h0110 + 16'h20 * (n % 8)));
    wait_core(2000);
    if (s_axis_dest_ready[8] !== 1'b0)
      fail("configuration ready still high with the read-back stalled and reads queued");
    mready_mode = 2;
    mready_percent = 50;
    foreach (tags[n])
      wait_read(tags[n], value);
    mready_mode = 0;

    while (core_cycle < window_end)
      @(negedge core_clk);
    lowest = 1000000;
    lowest_lane = 0;
    for (int i = 0; i < lanes; i++)
      if (window_words[i] < lowest) begin
        lowest = window_words[i];
        lowest_lane = i;
      end
    $display("workload window: core cycles %0d to %0d (%0d cycles), lowest lane %0d with %0d valid cycles",
             window_start, window_end, window_end - window_start, lowest_lane, lowest);
    $display("lane 3 replay from the oldest entry: requested %0d (row offset %0d), %0d packets replayed, misses %0d",
             predicted, oldest, replayed_packets[3], misses_served[3]);
    $display("FIGURE lane_words_per_kcycle %0d", lowest * 1000 / (window_end - window_start));
    if (replays_served[3] != 1 || replayed_packets[3] != lut_depth)
      fail($sformatf("lane 3 replayed %0d packets from its oldest entry, the table holds %0d", replayed_packets[3], lut_depth));
    for (int i = 0; i < lanes; i++)
      if (window_words[i] != window_end - window_start)
        fail($sformatf("lane %0d idle for %0d cycles of the window with data offered", i, window_end - window_start - window_words[i]));

    for (int i = 0; i < lanes; i++) begin
      feed_words[i] = 0;
      push_words(i, (length - lane_words_pushed[i] % length) % length, 1);
    end
    wait_quiet();
    check_registers();
  endtask

  task automatic run_burst();
    int length;
    int period;
    int first [8];
    int latest;
    int aligned;
    length = 112;
    period = 700;
    bring_up();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, period, 8'h30, 1, 0);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      feed_words[i] = length * 40;
    wait_fab(300);
    for (int i = 0; i < lanes; i++)
      set_enable(i, 1);
    cfg_sync();
    wait_all_video(1);

    // line every lane up: stretch one period per lane so that the next starts coincide
    for (int i = 0; i < lanes; i++)
      first[i] = last_video_h0[i];
    latest = first[0];
    for (int i = 1; i < lanes; i++)
      if (first[i] > latest)
        latest = first[i];
    for (int i = 0; i < lanes; i++)
      if (core_cycle - first[i] > period / 2)
        latest = -1;
    if (latest < 0)
      fail("lanes started too far apart to be lined up");
    for (int i = 0; i < lanes; i++)
      cfg_write(16'h0102 + 16'h20 * i, period + latest - first[i]);
    cfg_sync();
    wait_all_video(1);
    for (int i = 0; i < lanes; i++)
      cfg_write(16'h0102 + 16'h20 * i, period);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      blank_limit[i] = 2;
    wait_all_video(1);
    aligned = 1;
    for (int i = 1; i < lanes; i++)
      if (last_video_h0[i] != last_video_h0[0])
        aligned = 0;
    $display("burst: lanes %s start in the same cycle (lane 0 in cycle %0d)", aligned ? "do" : "do not", last_video_h0[0]);
    wait_all_video(3);
    for (int i = 0; i < lanes; i++) begin
      blank_limit[i] = 0;
      if (model_underruns[i] != 0)
        fail($sformatf("lane %0d underran %0d cycles with its queue full at packet start", i, model_underruns[i]));
    end
    for (int i = 0; i < lanes; i++)
      cfg_write(16'h0102 + 16'h20 * i, 0);
    wait_quiet();
    check_registers();

    // one-word frames until FRAME_COUNT and the frame number pass 256
    for (int i = 0; i < lanes; i++)
      cfg_write(16'h0101 + 16'h20 * i, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, 300 - frame_count[i] % 16, 1);
    wait_quiet();
    for (int i = 0; i < lanes; i++)
      if (frame_count[i] <= 256)
        fail($sformatf("lane %0d started only %0d frames", i, frame_count[i]));
    check_registers();
  endtask

  task automatic run_replay();
    int start_count [8];
    bit [3:0] row_offsets = 0;
    int delay [8];
    int offsets [$];
    int base;
    bit [31:0] value;

    bring_up();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 7, 0, 8'h24, 1, 1);
    cfg_sync();

    // latency from a pushed beat to the packet start
    for (int i = 0; i < lanes; i++)
      calibrate(i, 7, delay[i]);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    $display("replay: beat to packet start %0d core cycles on lane 0", delay[0]);

    // the newest packet, ending at each row offset
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < lanes; i++)
        push_words(i, 7, 1);
      for (int i = 0; i < lanes; i++) begin
        wait_lane_idle(i);
        send_frame(i, 4'h1, (next_seq[i] - 1) & 255, $urandom);
      end
      up_wait_all();
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      // shift the row offset of lane i by i words
      for (int i = 0; i < lanes; i++) begin
        lane_setup(i, 7 + ((i + round) % 4), 0, 8'h24, 1, 1);
        cfg_sync();
        push_words(i, 7 + ((i + round) % 4), 1);
        wait_lane_idle(i);
        lane_setup(i, 7, 0, 8'h24, 1, 1);
      end
      cfg_sync();
    end

    // requests swept across a packet start, the packet and its parity words
    for (int j = -26; j <= 9; j += 8) begin
      int t [8];
      for (int i = 0; i < lanes; i++) begin
        align_frame(i, core_cycle + 800 + 3 * i);
        send_frame(i, 4'h1, (next_seq[i] - 2) & 255, $urandom);
      end
      for (int i = 0; i < lanes; i++) begin
        for (int guard = 0; guard < 2000 && !up_busy[i]; guard++)
          @(negedge core_clk);
        t[i] = core_edges_at(up_frame_start[i] + 620.0) + 3;
      end
      fork
        begin
          for (int i = 0; i < lanes; i++) begin
            fork
              automatic int lane = i;
              automatic int target = t[i] + j + i - delay[i];
              begin
                while (core_cycle < target - 1)
                  @(negedge core_clk);
                @(negedge fab_clk);
                push_words(lane, 7, 1);
              end
            join_none
          end
          wait fork;
        end
      join
      up_wait_all();
      for (int i = 0; i < lanes; i++) begin
        wait_lane_idle(i);
        offsets.push_back(last_video_h0[i] - t[i]);
      end
    end
    $display("replay: new packet starts relative to the request, %p", offsets);

    // the whole table from its oldest entry at several row offsets, and the entry just past it
    for (int i = 0; i < lanes; i++)
      lane_setup(i, i < 4 ? 112 : 63, 0, 8'h25, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, (i < 4 ? 112 : 63) * (lut_depth + 3 + (i % 4)), 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    for (int i = 0; i < lanes; i++) begin
      int oldest;
      int entry;
      entry = history[i].size() - lut_depth;
      oldest = history[i][entry].seq;
      start_count[i] = replayed_packets[i];
      // lanes 3 and 7 ask for the entry that just left the table
      if (i % 4 == 3)
        oldest = (oldest - 1) & 255;
      else
        row_offsets |= 1 << (history[i][entry].first % 4);
      send_frame(i, 4'h1, oldest, $urandom, 0, 0);
    end
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    for (int i = 0; i < lanes; i++)
      if (i % 4 != 3 && replayed_packets[i] - start_count[i] != lut_depth)
        fail($sformatf("lane %0d replayed %0d packets from its oldest entry, the table holds %0d", i, replayed_packets[i] - start_count[i], lut_depth));
    // a second request after the replay
    for (int i = 0; i < bound[4]; i++)
      send_frame(i, 4'h1, (next_seq[i] - 3) & 255, $urandom, 0, 0);
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    whole_table_rounds();

    // a request during a replay from the oldest entry, swept across the end of the seventh replayed packet
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 112, 0, 8'h26, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, 112 * lut_depth, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    for (int i = 0; i < lanes; i++)
      send_frame(i, 4'h1, (next_seq[i] - lut_depth) & 255, $urandom);
    for (int n = 0; n < lanes; n++) begin
      int t;
      for (int guard = 0; guard < 3000 && first_request(n) < 0; guard++)
        @(negedge core_clk);
      t = first_request(n) < 0 ? core_cycle : messages[n][first_request(n)].t;
      for (int guard = 0; guard < 3000 && !(rx[n].size() > 0 && rx_h0[n] > t); guard++)
        @(negedge core_clk);
      // lane 7 asks mid-packet for a number not in the table, so the replay ends with a miss
      if (n == 7)
        request_at(n, rx_h0[n] + 126 * 7 - 60, (next_seq[n] + 40) & 255);
      else
        request_at(n, rx_h0[n] + 126 * 7 - 10 + 3 * n, (next_seq[n] - 4) & 255);
    end
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    // a request from five cycles before to two after the last parity word of the lane's last packet
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 40, 0, 8'h29, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      start_count[i] = video_packets[i];
      served_offset[i].delete();
      push_words(i, 40 * 24, 1);
    end
    for (int i = 0; i < lanes; i++) begin
      packet_record last;
      int left;
      wait_video(i, -(start_count[i] + 3));
      last = history[i][history[i].size() - 1];
      left = start_count[i] + 24 - video_packets[i];
      request_at(i, last.h0 + left * 54 + 53 + i - 5, (last.seq + left - 2) & 255);
    end
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    for (int i = 0; i < lanes; i++)
      if (served_offset[i].size() != 1 || served_offset[i][0] != i - 5)
        fail($sformatf("lane %0d request placed %0d cycles after the last parity word was served at offsets %p", i, i - 5, served_offset[i]));

    // a second request during a replay from the oldest entry, placed against the last parity word of the
    // seventh replayed packet, with the reader ahead; it asks for an entry other than the eighth
    for (int round = 0; round < 2; round++) begin
      int offset [8];
      for (int i = 0; i < lanes; i++) begin
        lane_setup(i, 112, 0, 8'h2a + round, 1, 1);
        offset[i] = round == 0 ? i - 7 : (i < 4 ? -5 - i : -5 - 9 * (i - 3));
      end
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, 112 * lut_depth, 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      for (int i = 0; i < lanes; i++) begin
        served_offset[i].delete();
        send_frame(i, 4'h1, (next_seq[i] - lut_depth) & 255, $urandom);
      end
      for (int n = 0; n < lanes; n++) begin
        int t;
        for (int guard = 0; guard < 3000 && first_request(n) < 0; guard++)
          @(negedge core_clk);
        t = first_request(n) < 0 ? core_cycle : messages[n][first_request(n)].t;
        for (int guard = 0; guard < 3000 && !(rx[n].size() > 0 && rx_h0[n] > t); guard++)
          @(negedge core_clk);
        request_at(n, rx_h0[n] + 126 * 6 + 125 + offset[n], (next_seq[n] - (round == 0 ? lut_depth : 5)) & 255);
      end
      up_wait_all();
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      // up to two cycles before the last parity word the mux may already hold the next header, which then goes first
      for (int i = 0; i < lanes; i++)
        if (served_offset[i].size() != 2 || served_offset[i][1] != offset[i] && !(offset[i] >= -2 && served_offset[i][1] == offset[i] - 126))
          fail($sformatf("lane %0d second request placed %0d cycles after a replayed packet's last parity word was served at offsets %p", i, offset[i], served_offset[i]));
      $display("replay: second request against the seventh replayed packet, offsets %p", offset);
    end

    // a sequence number that was never sent
    for (int i = 0; i < lanes; i++)
      send_frame(i, 4'h1, (next_seq[i] + 100) & 255, $urandom);
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    // a request mid-packet for the oldest entry
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 63, 0, 8'h27, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      start_count[i] = video_packets[i];
      push_words(i, 63 * (lut_depth + 14), 1);
    end
    for (int i = 0; i < lanes; i++) begin
      int asked;
      int offset;
      wait_video(i, -(start_count[i] + 2));
      request_oldest(i, 63, 800, asked, offset);
    end
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    // three missing requests queued behind a packet held by an underrun, with a shadow read behind them on lanes 0 to 3
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 112, 0, 8'h28, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, 6, 0);
    for (int i = 0; i < lanes; i++)
      while (rx[i].size() == 0)
        @(negedge core_clk);
    for (int i = 0; i < lanes; i++) begin
      for (int n = 0; n < 3; n++)
        send_frame(i, 4'h1, (next_seq[i] + 60 + n) & 255, $urandom, 0, 0);
      if (i < 4)
        send_frame(i, 4'h3, 8'h05, 0, 0, 0);
    end
    up_wait_all();
    wait_core(200);
    for (int i = 0; i < lanes; i++)
      push_words(i, 112 * 3 - 6, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    $display("replay: oldest entries replayed from row offsets %b, underrun cycles %p", row_offsets, model_underruns);
    if (row_offsets[0] == 0 || row_offsets[3:1] == 0)
      fail("no replay from the oldest entry at a row-aligned and at a mid-row start");
    up_wait_all();
    wait_quiet();
    $display("FIGURE replay_latency_cycles %0d", latency_max);
    $display("replay: %0d requests counted for the figure, longest %0d cycles", latency_count, latency_max);
    if (latency_count == 0)
      fail("no request was served with the lane between packets");
    else if (latency_max > 7)
      fail($sformatf("replay latency %0d cycles from the crossing output, the specification places H0 at c+6", latency_max));
    check_registers();
  endtask

  // the whole table of full-length packets from its oldest entry, at row offset (round + i) % 4 on lane i,
  // set by one short packet ahead of the eight
  bit whole_table_rounds_request = 0;

  task automatic whole_table_rounds();
    whole_table_rounds_request = 1;
    wait (whole_table_rounds_request == 0);
  endtask

  initial forever begin
    wait (whole_table_rounds_request == 1);
    whole_table_rounds_body();
    whole_table_rounds_request = 0;
  end

  task automatic whole_table_rounds_body();
    int start_count [8];
    int lead [8];
    bit [3:0] seen [8];
    for (int i = 0; i < lanes; i++)
      seen[i] = 0;
    for (int round = 0; round < bound[4]; round++) begin
      for (int i = 0; i < lanes; i++) begin
        lead[i] = 7;
        while ((committed[i] + lead[i] + 6) % 4 != (round + i) % 4)
          lead[i]++;
        lane_setup(i, lead[i], 0, 8'h31, 1, 1);
      end
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, lead[i], 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      for (int i = 0; i < lanes; i++)
        lane_setup(i, 112, 0, 8'h32, 1, 1);
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, 112 * lut_depth, 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      for (int i = 0; i < lanes; i++) begin
        int entry;
        entry = history[i].size() - lut_depth;
        seen[i] |= 1 << (history[i][entry].first % 4);
        start_count[i] = replayed_packets[i];
        send_frame(i, 4'h1, history[i][entry].seq, $urandom, 0, 0);
      end
      up_wait_all();
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);
      for (int i = 0; i < lanes; i++)
        if (replayed_packets[i] - start_count[i] != lut_depth)
          fail($sformatf("lane %0d replayed %0d packets from its oldest entry, the table holds %0d", i, replayed_packets[i] - start_count[i], lut_depth));
    end
    for (int i = 0; i < lanes; i++)
      if (seen[i] != 4'hf)
        fail($sformatf("lane %0d whole-table replays started only at row offsets %b", i, seen[i]));
  endtask

  task automatic run_config();
    bit [31:0] value;
    int frame;
    int tags [$];

    bring_up();
    m_axis_tready = 1;
    // read-only and empty addresses
    cfg_write(16'h0000, 32'h12345678);
    cfg_write(16'h0001, 32'h12345678);
    cfg_write(16'h0006, 32'h12345678);
    cfg_write(16'h0110, 32'h12345678);
    void'(cfg_read(16'h0000));
    void'(cfg_read(16'h0001));
    void'(cfg_read(16'h0006));
    void'(cfg_read(16'h00ff));
    void'(cfg_read(16'h0800));
    void'(cfg_read(16'h1200));
    void'(cfg_read(16'hffff));
    void'(cfg_read(16'h0105));
    void'(cfg_read(16'h01ff));
    for (int i = 0; i < lanes; i++)
      for (int offset = 0; offset < bound[32]; offset++)
        void'(cfg_read(16'h0100 + 16'h20 * i + offset));
    cfg_write(16'h0005, 32'hffffffff);
    void'(cfg_read(16'h0005));
    cfg_write(16'h0005, 32'h00000000);
    void'(cfg_read(16'h0005));
    // stored values and unused bits
    cfg_write(16'h0101, 0);
    void'(cfg_read(16'h0101));
    cfg_write(16'h0101, 113);
    void'(cfg_read(16'h0101));
    cfg_write(16'h0101, 127);
    void'(cfg_read(16'h0101));
    cfg_write(16'h0121, 112);
    void'(cfg_read(16'h0121));
    cfg_write(16'h0141, 1);
    void'(cfg_read(16'h0141));
    cfg_write(16'h0100, 32'hfffffffe);
    void'(cfg_read(16'h0100));
    cfg_write(16'h0102, 32'hffff1234);
    void'(cfg_read(16'h0102));
    cfg_write(16'h0103, 32'hffffff5a);
    void'(cfg_read(16'h0103));
    cfg_write(16'h0104, 32'hffff0000);
    void'(cfg_read(16'h0104));
    cfg_sync();

    // lanes stream frames of three lines, lane 6 is disabled under load, lane 7 has blanking
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 24 + 8 * i, 0, 8'h10 + i, 3, i != 6);
    cfg_write(16'h0102 + 16'h20 * 7, 150);
    cfg_sync();
    mready_mode = 2;
    mready_percent = 30;
    for (int i = 0; i < lanes; i++) begin
      push_words(i, (24 + 8 * i) * 9, 1);
      frames_queued[i] = 3;
    end
    blank_limit[7] = 2;

    // frame k settings in the host order while frame k-1 is still queued
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < lanes; i++) begin
        int guard;
        if (i == 6)
          continue;
        guard = 0;
        do begin
          cfg_read_capture(16'h0110 + 16'h20 * i, value);
          guard++;
        end while (value < frames_queued[i] && guard < 2000);
        if (value != frames_queued[i])
          fail($sformatf("lane %0d FRAME_COUNT %0d while waiting for %0d", i, value, frames_queued[i]));
        cfg_write(16'h0101 + 16'h20 * i, 17 + 5 * i + step * 30);
        cfg_write(16'h0103 + 16'h20 * i, 8'h40 + i + step);
        cfg_write(16'h0104 + 16'h20 * i, step == 2 ? (i == 3 ? 0 : 1) : 2 + step);
        if (i == 7)
          cfg_write(16'h0102 + 16'h20 * i, 160 + 40 * step);
        if (step == 2)
          set_enable(i, i % 2);
        cfg_sync();
        push_words(i, (17 + 5 * i + step * 30) * (step == 2 ? 1 : 2 + step) * 2, 1);
        frames_queued[i] += 2;
      end
    end

    // lanes 0, 2 and 4 were disabled at a packet boundary with their data queued
    wait_core(2000);
    if (video_packets[6] != 0)
      fail("lane 6 sent video while disabled");
    for (int i = 0; i < lanes; i++) begin
      void'(cfg_read_expect(16'h0108 + 16'h20 * i, enable_state[i] == 1));
      void'(cfg_read_expect(16'h0111 + 16'h20 * i, lane_status_expect(i)));
    end
    cfg_sync();
    for (int i = 0; i < bound[7]; i++)
      set_enable(i, 1);
    cfg_sync();
    mready_mode = 0;
    wait_quiet();
    check_registers();
    frame_lines_steps();
    wait_quiet();
    check_registers();
  endtask

  // FRAME_LINES changed between frames of several lines on every lane at once, in the host order,
  // with the active copies read back before the next frame can start
  bit frame_lines_steps_request = 0;

  task automatic frame_lines_steps();
    frame_lines_steps_request = 1;
    wait (frame_lines_steps_request == 0);
  endtask

  initial forever begin
    wait (frame_lines_steps_request == 1);
    frame_lines_steps_body();
    frame_lines_steps_request = 0;
  end

  int mid_frame_reads = 0;
  int schedule [5] = '{3, 2, 4, 0, 5};
  int lanes_done = 0;

  task automatic frame_lines_steps_body();
    lanes_done = 0;
    blank_limit[7] = 0;
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 8 + i, 200, 8'h50 + i, schedule[0], 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      push_words(i, (8 + i) * schedule[0], 1);
      frames_queued[i] = frame_count[i] + 1;
    end
    for (int i = 0; i < lanes; i++) begin
      fork
        automatic int lane = i;
        begin
          bit [31:0] value;
          int tag;
          int guard;
          bit [15:0] base;
          base = 16'h0100 + 16'h20 * lane;
          for (int step = 1; step < 5; step++) begin
            guard = 0;
            do begin
              cfg_read_capture(base + 16, value);
              guard++;
            end while (value < frames_queued[lane] && guard < 2000);
            if (value != frames_queued[lane])
              fail($sformatf("lane %0d FRAME_COUNT %0d while waiting for %0d", lane, value, frames_queued[lane]));
            cfg_write(base + 4, schedule[step]);
            void'(cfg_read_expect(base + 9, 8 + lane));
            tag = cfg_read_expect(base + 12, schedule[step - 1]);
            wait_read(tag, value);
            if (line_number[lane] != 0 || rx[lane].size() > 0)
              mid_frame_reads++;
            push_words(lane, (8 + lane) * (schedule[step] == 0 ? 1 : schedule[step]), 1);
            frames_queued[lane]++;
          end
          lanes_done++;
        end
      join_none
    end
    wait (lanes_done == lanes);
    $display("config: %0d of %0d active copies read while a frame was being sent", mid_frame_reads, 4 * lanes);
  endtask

  task automatic run_errors();
    beat_t b;
    bit [31:0] value;

    bring_up();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 20, 0, 8'h2b, 2, 1);
    cfg_sync();

    // bad destinations between good beats
    for (int d = 8; d < 15; d++) begin
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.keep = 16'hffff;
      b.dest = d;
      b.last = d[0];
      b.tag = 0;
      b.force_offer = 0;
      pending[d].push_back(b);
      push_words(d - 8, 5, 0);
    end
    // tkeep not contiguous, with and without tlast
    for (int i = 0; i < lanes; i++) begin
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.keep = 16'h00f0 << i;
      b.dest = i;
      b.last = i[0];
      b.tag = 0;
      b.force_offer = 0;
      pending[i].push_back(b);
      push_words(i, 5, 0);
    end
    // null last beats and tkeep 0 without tlast
    for (int i = 0; i < lanes; i++) begin
      push_null(i);
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.keep = 0;
      b.dest = i;
      b.last = 0;
      b.tag = 0;
      b.force_offer = 0;
      pending[i].push_back(b);
      push_words(i, 30, 1);
    end
    // odd byte counts, garbage above tkeep
    for (int i = 0; i < lanes; i++) begin
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.keep = 16'h7fff >> i;
      b.dest = i;
      b.last = 0;
      b.tag = 0;
      b.force_offer = 0;
      for (int k = 0; 2 * k < 15 - i; k++) begin
        b.data[16 * k +: 16] = payload_word(i, lane_words_pushed[i]);
        lane_words_pushed[i]++;
      end
      pending[i].push_back(b);
    end
    // six odd beats in a row reach every gearbox slot, each with a nonzero byte above its last
    for (int i = 0; i < lanes; i++)
      for (int n = 0; n < bound[6]; n++) begin
        int bytes;
        bytes = 2 * ((3 * n + i) % 8) + 1;
        b.data = {$urandom, $urandom, $urandom, $urandom};
        b.keep = (16'h1 << bytes) - 16'h1;
        b.dest = i;
        b.last = n == 5;
        b.tag = 0;
        b.force_offer = 0;
        for (int k = 0; 2 * k < bytes; k++) begin
          b.data[16 * k +: 16] = payload_word(i, lane_words_pushed[i]);
          lane_words_pushed[i]++;
        end
        b.data[8 * bytes +: 8] = 8'h80 | 8'($urandom);
        pending[i].push_back(b);
      end
    wait_core(800);
    for (int i = 0; i < lanes; i++)
      push_words(i, 40 - (((stream_appended[i] + pending_words(i)) % 40)), 1);

    // configuration faults
    void'(cfg_command(8'h03, 16'h0005, 32'h11111111));
    void'(cfg_command(8'h00, 16'h0005, 32'h22222222));
    void'(cfg_command(8'hff, 16'h0005, 32'h33333333));
    void'(cfg_command(8'h01, 16'h0005, 32'h44444444, 16'h00ff));
    void'(cfg_command(8'h02, 16'h0005, 0, 16'h0fff));
    void'(cfg_command(8'h01, 16'h0005, 32'h55555555, 16'h0000, 1));
    void'(cfg_command(8'h01, 16'h0005, 32'h66666666, 16'h0001, 1));
    cfg_write(16'h0005, 32'h77777777);
    void'(cfg_read(16'h0005));
    cfg_sync();

    // upstream faults on every lane
    for (int i = 0; i < lanes; i++) begin
      send_frame(i, 4'h4, 8'h00, 32'h000000a0 + i);
      send_frame(i, 4'h4, 8'h00, 32'h000000b0 + i, 1);
      send_frame(i, 4'h4, 8'h00, 32'h000000c0 + i, 3);
      send_bad_type(i, 4'h0, 4'h0);
      send_bad_type(i, 4'h5 + i, 4'h0);
      send_bad_type(i, 4'h4, 4'h1 << (i % 4));
      send_frame(i, 4'h1, 8'h00, 0, 1, 0);
      send_frame(i, 4'h3, 8'h00, 0, 3);
      send_frame(i, 4'h4, 8'hff, 32'hffffff00 + i, 0, 0);
    end
    up_wait_all();
    wait_quiet();
    check_registers();

    // a source that breaks the dest_ready rule into a lane slowed by blanking
    cfg_write(16'h0102 + 16'h20 * 2, 400);
    cfg_sync();
    for (int n = 0; n < 40; n++) begin
      b.data = 0;
      b.keep = 16'hffff;
      for (int k = 0; k < lanes; k++) begin
        b.data[16 * k +: 16] = payload_word(2, lane_words_pushed[2]);
        lane_words_pushed[2]++;
      end
      b.dest = 2;
      b.last = (n % 4) == 3;
      b.tag = 0;
      b.force_offer = 1;
      pending[2].push_back(b);
    end
    for (int i = 0; i < lanes; i++)
      if (i != 2)
        push_words(i, 20 * 20, 1);
    stall_cycles = 0;
    wait_quiet();
    if (stall_cycles == 0)
      fail("s_axis_tready never fell for a source that overfilled a queue");
    $display("errors: s_axis_tready low for %0d fab_clk cycles while the rule was broken", stall_cycles);
    rule_broken = 0;
    cfg_write(16'h0102 + 16'h20 * 2, 0);
    push_words(2, 20 * 4, 1);
    wait_quiet();
    check_registers();
  endtask

  function automatic int pending_words(int i);
    int n = 0;
    foreach (pending[i][k])
      if (keep_contiguous(pending[i][k].keep))
        n += (keep_bytes(pending[i][k].keep) + 1) / 2;
    return n;
  endfunction

  task automatic run_shadow();
    bit [31:0] value;
    int tags [$];

    bring_up();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, 16, 0, 8'h2b, 1, i < 4);
    cfg_sync();

    // host writes, then tunneled reads on every lane
    for (int i = 0; i < lanes; i++)
      for (int w = 0; w < bound[64]; w += 9)
        cfg_write(16'h1000 + 16'h40 * i + w, {i[7:0], w[7:0], 16'h5a5a});
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      for (int w = 0; w < bound[64]; w += 9)
        send_frame(i, 4'h3, w[7:0] | 8'hc0, $urandom, 0, 0);
    // tunneled writes, then host and tunneled reads
    for (int i = 0; i < lanes; i++)
      for (int w = 1; w < bound[64]; w += 13) begin
        send_frame(i, 4'h2, w[7:0], {16'hbeef, i[7:0], w[7:0]}, 0, 0);
        send_frame(i, 4'h3, w[7:0], 0, 0, 0);
      end
    for (int i = 0; i < lanes; i++)
      push_words(i, 16 * 3, 1);
    up_wait_all();
    wait_core(100);
    for (int i = 0; i < lanes; i++)
      for (int w = 1; w < bound[64]; w += 13)
        void'(cfg_read(16'h1000 + 16'h40 * i + w));
    for (int i = 0; i < lanes; i++)
      send_frame(i, 4'h4, $urandom, {24'hffffff, 8'h11 * i}, 0, 0);
    wait_quiet();

    // host and tunneled writes to one word, sweeping the host write across the tunneled one
    for (int n = 0; n < lanes; n++) begin
      int i;
      int w;
      int t;
      i = n;
      w = 40 + n;
      cfg_write(16'h1000 + 16'h40 * i + w, 32'h11110000 + n);
      cfg_sync();
      send_frame(i, 4'h2, w, 32'h22220000 + n);
      for (int guard = 0; guard < 2000 && !up_busy[i]; guard++)
        @(negedge core_clk);
      t = core_edges_at(up_frame_start[i] + 620.0) + 3;
      while (core_cycle < t - 24 + 6 * n)
        @(negedge core_clk);
      cfg_write(16'h1000 + 16'h40 * i + w, 32'h33330000 + n);
      shadow_state[i][w] = 2;
      shadow_value[i][w] = 32'h33330000 + n;
      shadow_alternate[i][w] = 32'h22220000 + n;
    end
    up_wait_all();
    wait_core(300);
    // the first read decides, and every later read from either source agrees
    for (int n = 0; n < lanes; n++) begin
      if (n % 2 == 0)
        void'(cfg_read(16'h1000 + 16'h40 * n + 40 + n));
      else
        send_frame(n, 4'h3, 40 + n, 0);
    end
    up_wait_all();
    wait_quiet();
    for (int n = 0; n < lanes; n++) begin
      send_frame(n, 4'h3, 40 + n, 0);
      void'(cfg_read(16'h1000 + 16'h40 * n + 40 + n));
    end
    up_wait_all();
    wait_quiet();
    check_registers();

    // five passes through the four upstream queue entries, every visible nibble nonzero and
    // different from the message four earlier: writes, missing requests, then reads and GPIO
    for (int i = 0; i < lanes; i++) begin
      for (int n = 0; n < bound[20]; n++) begin
        bit [7:0] argument;
        bit [31:0] data;
        argument[3:0] = 4'(1 + (n + i) % 15);
        argument[7:4] = n < 12 ? 4'(1 + n % 3) : 4'(9 + n % 4);
        for (int k = 0; k < bound[8]; k++)
          data[4 * k +: 4] = 4'(1 + (5 * n + 3 * k + i) % 15);
        if (n < 12)
          send_frame(i, 4'h2, argument, data, 0, 0);
        else if (n < 16)
          send_frame(i, 4'h1, argument, data, 0, 0);
        else if (n % 2 == 0)
          send_frame(i, 4'h3, {2'b11, 2'(1 + (n - 16) % 3), 4'(1 + (n - 16 + i) % 15)}, data, 0, 0);
        else
          send_frame(i, 4'h4, argument, data, 0, 0);
      end
    end
    up_wait_all();
    wait_quiet();
    for (int i = 0; i < lanes; i++)
      for (int n = 0; n < bound[12]; n++)
        void'(cfg_read(16'h1000 + 16'h40 * i + 16 * (1 + n % 3) + (1 + (n + i) % 15)));
    wait_quiet();
    check_registers();
  endtask

  // resets, each alone in mid-traffic, at least length, with an access right after
  task automatic traffic_on(int length);
    for (int i = 0; i < lanes; i++)
      feed_words[i] = length * 60;
  endtask

  // words lost in a clear move the line boundary, so finish the line the lane is sending
  task automatic traffic_off(int length);
    for (int i = 0; i < lanes; i++)
      feed_words[i] = 0;
    for (int guard = 0; guard < 2000 && (offer_valid || pending_beats() > 0); guard++)
      @(negedge fab_clk);
    wait_core(300);
    for (int i = 0; i < lanes; i++) begin
      int need;
      int length_now;
      length_now = line_number[i] == 0 ? pend_length[i] : act_length[i];
      need = stream[i].size() % length_now;
      // the words already at the pins are still in stream until their packet is checked
      if (rx[i].size() >= 4)
        need = rx[i][1] - stream[i].size();
      else if (need != 0)
        need = length_now - need;
      while (need < 0)
        need += length_now;
      if (enable_state[i] == 1)
        push_words(i, need, 1);
    end
  endtask

  function automatic int pending_beats();
    int n = 0;
    for (int d = 0; d < bound[16]; d++)
      n += pending[d].size();
    return n;
  endfunction

  bit first_access_check_request = 0;

  task automatic first_access_check();
    first_access_check_request = 1;
    wait (first_access_check_request == 0);
  endtask

  initial forever begin
    wait (first_access_check_request == 1);
    first_access_check_body();
    first_access_check_request = 0;
  end

  task automatic first_access_check_body();
    int tag;
    int start;
    bit [31:0] value;
    beat_t b;
    // a beat offered in the first cycle after release, held until taken
    start = fab_cycle;
    b.data = {$urandom, $urandom, 32'h0, 16'h0000, 8'h00, 8'h02};
    b.keep = 16'h0000;
    b.dest = 15;
    b.last = 1;
    b.tag = next_tag++;
    b.force_offer = 1;
    pending[15].push_front(b);
    while (pending[15].size() > 0 && pending[15][0].tag == b.tag || offer_valid && offer.tag == b.tag)
      @(posedge fab_clk);
    if (fab_cycle - start > 41)
      fail($sformatf("first beat after reset taken %0d fab_clk cycles after release", fab_cycle - start));
    rule_broken = 0;
  endtask

  bit reset_and_recover_request = 0;
  bit reset_and_recover_do_core;
  bit reset_and_recover_do_fab;
  bit [7:0] reset_and_recover_do_up;
  int reset_and_recover_length;

  task automatic reset_and_recover(bit do_core, bit do_fab, bit [7:0] do_up, int length);
    reset_and_recover_do_core = do_core;
    reset_and_recover_do_fab = do_fab;
    reset_and_recover_do_up = do_up;
    reset_and_recover_length = length;
    reset_and_recover_request = 1;
    wait (reset_and_recover_request == 0);
  endtask

  initial forever begin
    wait (reset_and_recover_request == 1);
    reset_and_recover_body();
    reset_and_recover_request = 0;
  end

  task automatic reset_and_recover_body();
    apply_resets(reset_and_recover_do_core, reset_and_recover_do_fab, reset_and_recover_do_up);
    if (reset_and_recover_do_core || reset_and_recover_do_fab) begin
      first_access_check();
      wait_ingest_open();
      null_all();
    end
    if (reset_and_recover_do_core) begin
      for (int i = 0; i < lanes; i++)
        lane_setup(i, reset_and_recover_length, 0, 8'h2b, 4, 1);
      cfg_sync();
    end else if (reset_and_recover_do_fab) begin
      cfg_sync();
    end
  endtask

  // a frame whose first nibble is sampled at the fifth up_clk edge after the release, one edge
  // before the earliest opening
  task automatic early_frames(bit do_core);
    fork
      apply_resets(do_core, 0, do_core ? 8'h00 : 8'hff);
      begin
        int phase [8];
        int start [8];
        bit [7:0] left;
        left = 8'hff;
        for (int i = 0; i < lanes; i++)
          phase[i] = 0;
        while (left != 0) begin
          @(negedge core_clk);
          for (int i = 0; i < lanes; i++) begin
            bit released;
            released = do_core ? core_rst_n : up_rst_n[i];
            if (phase[i] == 0 && !released)
              phase[i] = 1;
            else if (phase[i] == 1 && released) begin
              phase[i] = 2;
              start[i] = up_edges[i];
            end else if (phase[i] == 2 && up_edges[i] >= start[i] + 4) begin
              frame_t f;
              f.kind = 4'h4;
              f.argument = 0;
              f.data = 32'hc0 + i;
              f.bits = up_frame(4'h4, 0, f.data);
              f.nibbles = 16;
              f.gap = 1;
              f.outcome = 4;
              f.optional = 0;
              up_reset_release[i] = 0;
              up_gap[i] = 0;
              up_queue[i].push_back(f);
              phase[i] = 3;
              left[i] = 0;
            end
          end
        end
      end
    join
  endtask

  task automatic run_resets();
    int length;
    bit [31:0] value;
    length = 32;
    bring_up(8, 8, 4);
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, 0, 8'h2b, 4, 1);
    cfg_sync();

    // each reset alone in mid-traffic at its least length
    for (int step = 0; step < bound[4]; step++) begin
      traffic_on(length);
      for (int i = 0; i < lanes; i++)
        send_frame(i, 4'h4, 0, 32'h10 + step * 8 + i, 0, 3, 1);
      wait_core(400 + ($urandom % 300));
      case (step)
        0: reset_and_recover(0, 1, 0, length);
        1: reset_and_recover(1, 0, 0, length);
        2: reset_and_recover(0, 0, 8'h5a, length);
        3: reset_and_recover(1, 1, 8'hff, length);
      endcase
      wait_core(200);
      for (int i = 0; i < lanes; i++)
        send_frame(i, 4'h4, 0, 32'h80 + step * 8 + i);
      traffic_off(length);
      up_wait_all();
      wait_quiet();
      check_registers();
    end

    // an upstream frame in the first up_clk cycle after up_rst_n, then one after the opening time
    apply_resets(0, 0, 8'hff);
    for (int i = 0; i < lanes; i++) begin
      send_frame(i, 4'h4, 0, 32'h40 + i, 0, 8, 1);
      slack_up_frame[i]++;
      slack_up_crc[i]++;
      send_frame(i, 4'h4, 0, 32'h50 + i);
    end
    up_wait_all();
    wait_quiet();
    check_registers();

    // nothing is taken before the earliest opening, after up_rst_n and after core_rst_n
    early_frames(0);
    up_wait_all();
    wait_quiet();
    check_registers();
    early_frames(1);
    wait_ingest_open();
    null_all();
    up_wait_all();
    wait_quiet();
    check_registers();
    for (int i = 0; i < lanes; i++) begin
      lane_setup(i, length, 0, 8'h2b, 4, 1);
      send_frame(i, 4'h4, 0, 32'hd0 + i);
    end
    cfg_sync();
    up_wait_all();
    wait_quiet();
    check_registers();

    // a frame sent entirely inside up_rst_n is ignored
    // the driver's hold after release is lifted so that the frame starts at once, three up_clk
    // edges into the reset, and its 16 nibbles end five edges before the release
    fork
      apply_resets(0, 0, 8'hff, 8, 8, 24);
      begin
        int start [8];
        bit [7:0] left;
        for (int i = 0; i < lanes; i++)
          start[i] = up_edges[i];
        left = 8'hff;
        while (left != 0) begin
          @(negedge core_clk);
          for (int i = 0; i < lanes; i++)
            if (left[i] && up_edges[i] >= start[i] + 3) begin
              left[i] = 0;
              up_reset_release[i] = 0;
              up_gap[i] = 0;
              up_queue[i].push_back('{bits: up_frame(4'h4, 0, 32'h66), nibbles: 16, gap: 0, outcome: 0, kind: 4'h0, argument: 0, data: 0, optional: 0});
            end
        end
      end
    join
    up_wait_all();
    wait_core(400);
    check_registers();

    // core_rst_n with up_clk stopped, then restarted
    for (int i = 0; i < lanes; i++) begin
      send_frame(i, 4'h2, 8'h07, 32'haaaa0000 + i);
      send_frame(i, 4'h3, 8'h07, 0);
      send_frame(i, 4'h4, 0, 32'h3c);
      send_frame(i, 4'h1, 8'h00, 0);
    end
    up_wait_all();
    wait_quiet();
    for (int i = 0; i < lanes; i++)
      cfg_write(16'h1007 + 16'h40 * i, 32'hbbbb0000 + i);
    cfg_sync();
    for (int i = 0; i < bound[4]; i++)
      up_running[i] = 0;
    wait_core(300);
    for (int i = 0; i < lanes; i++)
      void'(cfg_read_expect(16'h0111 + 16'h20 * i, {29'd0, 1'b0, i >= 4, 1'b1}));
    cfg_sync();
    apply_resets(1, 0, 0);
    wait_ingest_open();
    null_all();
    wait_core(600);
    for (int i = 0; i < lanes; i++) begin
      void'(cfg_read_expect(16'h0111 + 16'h20 * i, {29'd0, 1'b0, i >= 4, 1'b0}));
      void'(cfg_read(16'h1007 + 16'h40 * i));
    end
    cfg_sync();
    for (int i = 0; i < bound[4]; i++)
      up_running[i] = 1;
    wait_core(600);
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, 0, 8'h2b, 4, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      void'(cfg_read(16'h1007 + 16'h40 * i));
      send_frame(i, 4'h4, 0, 32'h77);
    end
    traffic_on(length);
    wait_core(800);
    traffic_off(length);
    up_wait_all();
    wait_quiet();
    check_registers();

    // drop after a clear: lanes 0 to 3 mid-packet, lanes 4 to 7 at a boundary
    for (int i = 0; i < lanes; i++)
      set_enable(i, 0);
    cfg_sync();
    for (int i = 0; i < bound[4]; i++)
      push_words(i, 16, 0);
    for (int i = 4; i < lanes; i++)
      push_words(i, 16, 1);
    void'(cfg_command(8'h01, 16'h0005, 32'h1234, 16'hffff, 0));
    wait_fab(60);
    apply_resets(1, 0, 0);
    wait_ingest_open();
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, 0, 8'h2b, 4, 1);
    void'(cfg_command(8'h01, 16'h0005, 32'h9999, 16'hffff, 1));
    cfg_write(16'h0005, 32'h4321);
    void'(cfg_read(16'h0005));
    // a faulty beat that the drop also takes counts in both counters
    for (int i = 0; i < 2; i++) begin
      beat_t b;
      b.data = {$urandom, $urandom, $urandom, $urandom};
      b.keep = 16'h0ff0;
      b.dest = i;
      b.last = 0;
      b.tag = 0;
      b.force_offer = 0;
      pending[i].push_back(b);
    end
    // lanes 0 to 3 lose their first packet to the drop, so each lane is left whole lines
    for (int i = 0; i < lanes; i++) begin
      push_words(i, 24, 1);
      push_words(i, length * 4 - (i < 4 ? 0 : 24), 1);
    end
    cfg_sync();
    wait_quiet();
    check_registers();
  endtask

  // resets swept across transfers between clocks
  task automatic run_sweep();
    int length;
    bit [31:0] value;
    length = 16;
    bring_up(8, 8, 4);
    for (int i = 0; i < lanes; i++)
      lane_setup(i, length, 0, 8'h2b, 2, 0);
    cfg_sync();

    // fab_rst_n and core_rst_n across a configuration beat
    for (int k = 0; k < bound[12]; k++) begin
      bit [31:0] old_length;
      int tag;
      bit do_core;
      do_core = k % 2;
      old_length = pend_length[k % 8];
      cfg_write(16'h0101 + 16'h20 * (k % 8), 20 + k);
      while (pending[15].size() > 0 || offer_valid)
        @(posedge fab_clk);
      repeat (k / 2 + k % 3) @(posedge fab_clk);
      apply_resets(do_core, !do_core, 0);
      first_access_check();
      wait_ingest_open();
      null_all();
      cfg_read_capture(16'h0101 + 16'h20 * (k % 8), value);
      if (do_core) begin
        if (value != 64 && value != 20 + k)
          fail($sformatf("LINE_LENGTH %0d after core_rst_n across its write, expected 64 or %0d", value, 20 + k));
      end else if (value != old_length && value != 20 + k)
        fail($sformatf("LINE_LENGTH %0d after fab_rst_n across its write, expected %0d or %0d", value, old_length, 20 + k));
      pend_length[k % 8] = value;
      cfg_sync();
    end

    // core_rst_n across an upstream message, a different phase on every lane
    for (int round = 0; round < 2; round++) begin
      int t0;
      t0 = core_cycle + 900;
      for (int i = 0; i < lanes; i++) begin
        align_frame(i, t0 + 3 - (round * 8 + i));
        send_frame(i, 4'h4, 0, 32'h90 + round * 8 + i, 0, 1, 1);
        send_frame(i, 4'h3, 8'h21, 0, 0, 1, 1);
      end
      while (core_cycle < t0)
        @(negedge core_clk);
      apply_resets(1, 0, 0);
      wait_ingest_open();
      null_all();
      up_wait_all();
      cfg_sync();
      wait_quiet();
      for (int i = 0; i < lanes; i++) begin
        gpio_alternate[i] = 32'h90 + round * 8 + i;
        model_gpio[i] = 0;
      end
      check_registers();
    end

    // up_rst_n across an upstream message
    for (int round = 0; round < 2; round++) begin
      int t0;
      t0 = core_cycle + 900;
      for (int i = 0; i < lanes; i++) begin
        align_frame(i, t0 + 3 - (round * 8 + i));
        send_frame(i, 4'h4, 0, 32'ha0 + round * 8 + i, 0, 1, 1);
      end
      while (core_cycle < t0)
        @(negedge core_clk);
      apply_resets(0, 0, 8'hff);
      up_wait_all();
      for (int i = 0; i < lanes; i++)
        send_frame(i, 4'h3, 8'h22, 0);
      wait_quiet();
      check_registers();
    end

    // all three together at least length, mid-traffic at three points, then traffic again
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < lanes; i++)
        lane_setup(i, length, 0, 8'h2b, 2, 1);
      cfg_sync();
      traffic_on(length);
      wait_core(300 + round * 61 + $urandom % 500);
      apply_resets(1, 1, 8'hff);
      first_access_check();
      wait_ingest_open();
      null_all();
      for (int i = 0; i < lanes; i++)
        lane_setup(i, length, 0, 8'h2b, 2, 1);
      cfg_sync();
      wait_core(500);
      traffic_off(length);
      wait_quiet();
      check_registers();
    end
  endtask

  // H0 order for requests waiting one behind another
  // each request but the last ends its replay after one packet, and a miss adds a packet to the table
  function automatic void order_expect(int i, int table_end, int numbers[$], ref bit [15:0] expected[$]);
    bit [15:0] entries[$];
    int next;
    expected.delete();
    for (int k = table_end - lut_depth; k < table_end; k++)
      if (k >= 0)
        entries.push_back(history[i][k].words[0]);
    next = history[i][table_end - 1].seq + 1;
    foreach (numbers[r]) begin
      int hit;
      hit = -1;
      foreach (entries[k])
        if (entries[k][7:0] == numbers[r][7:0])
          hit = k;
      if (hit < 0) begin
        expected.push_back({8'hf1, 8'(next)});
        entries.push_back({8'hf1, 8'(next)});
        if (entries.size() > lut_depth)
          void'(entries.pop_front());
        next++;
      end else if (r + 1 < numbers.size()) begin
        expected.push_back(entries[hit]);
      end else begin
        for (int k = hit; k < entries.size(); k++)
          expected.push_back(entries[k]);
      end
    end
  endfunction

  function automatic string h0_text(bit [15:0] words[$]);
    string text;
    text = "";
    foreach (words[k])
      text = {text, $sformatf(" %04x", words[k])};
    return text;
  endfunction

  function automatic string word_text(bit [31:0] words[$]);
    string text;
    text = "";
    foreach (words[k])
      text = {text, $sformatf(" %08x", words[k])};
    return text;
  endfunction

  function automatic void order_check(int i, int first, bit [15:0] expected[$], string what);
    bit [15:0] got[$];
    bit same;
    for (int k = first; k < order_log[i].size(); k++)
      got.push_back(order_log[i][k]);
    same = got.size() == expected.size();
    foreach (got[k])
      if (same && got[k] != expected[k])
        same = 0;
    if (!same)
      fail($sformatf("lane %0d %s: H0 words at the pins%s, expected%s", i, what, h0_text(got), h0_text(expected)));
  endfunction

  function automatic bit upstream_busy();
    for (int i = 0; i < lanes; i++)
      if (up_queue[i].size() > 0 || up_busy[i] || up_last_pending[i] || up_gap[i] > 0)
        return 1;
    return 0;
  endfunction

  task automatic wait_underrun(int i, int words);
    for (int guard = 0; guard < 3000 && rx[i].size() < 4 + words; guard++)
      @(negedge core_clk);
    if (rx[i].size() < 4 + words)
      fail($sformatf("lane %0d did not start a packet on %0d payload words", i, words));
  endtask

  // requests and reads waiting together
  task automatic run_ordering();
    bring_up();
    order_log_on = 1;
    if (part == 0 || part == 1)
      held_requests();
    if (part == 0 || part == 2)
      held_reads();
    if (part == 0 || part == 3)
      stopped_clock_requests();
    if (part == 0 || part == 4)
      requests_behind_miss();
    order_log_on = 0;
    wait_quiet();
    check_registers();
  endtask

  // two requests behind an underrun
  // table entries on lanes 0 to 3, a missing number first or second on lanes 4 to 7
  task automatic held_requests();
    int numbers [8][$];
    int first [8];
    int table_end [8];
    int sequence_start [8];
    bit [15:0] expected[$];

    for (int i = 0; i < lanes; i++)
      lane_setup(i, 44, 0, 8'h2c, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      sequence_start[i] = next_seq[i];
      push_words(i, 44 * 4, 1);
    end
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    numbers[0] = '{1, 2};
    numbers[1] = '{3, 0};
    numbers[2] = '{2, 2};
    numbers[3] = '{0, 4};
    numbers[4] = '{1, 150};
    numbers[5] = '{120, 2};
    numbers[6] = '{3, 100};
    numbers[7] = '{0, 200};
    for (int i = 0; i < lanes; i++) begin
      foreach (numbers[i][k])
        numbers[i][k] = (numbers[i][k] + sequence_start[i]) & 255;
      table_end[i] = history[i].size() + 1;
      first[i] = order_log[i].size();
      push_words(i, 22, 0);
    end
    for (int i = 0; i < lanes; i++)
      wait_underrun(i, 22);
    for (int i = 0; i < lanes; i++)
      foreach (numbers[i][n])
        send_frame(i, 4'h1, numbers[i][n], $urandom);
    up_wait_all();
    wait_core(60);

    // rest of the line
    for (int i = 0; i < lanes; i++)
      push_words(i, 22, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);
    up_wait_all();

    for (int i = 0; i < lanes; i++) begin
      if (history[i].size() < table_end[i]) begin
        fail($sformatf("lane %0d never finished the packet held by the underrun", i));
        continue;
      end
      order_expect(i, table_end[i], numbers[i], expected);
      expected.push_front(history[i][table_end[i] - 1].words[0]);
      order_check(i, first[i], expected, $sformatf("requests for %0d then %0d while packet %0d waits in an underrun",
                                                   numbers[i][0], numbers[i][1], history[i][table_end[i] - 1].seq));
      if (i == 0)
        $display("ordering: lane 0 asked for %0d then %0d, expected H0 words%s", numbers[0][0], numbers[0][1], h0_text(expected));
    end
  endtask

  // reads behind an underrun, then host writes
  task automatic held_reads();
    int reads [8][$];
    int first [8];
    int sequence_start [8];
    int last_read;
    bit [15:0] expected[$];

    for (int i = 0; i < lanes; i++) begin
      for (int n = 0; n < 2 + i % 3; n++)
        reads[i].push_back(i == 6 ? (n == 0 ? 25 : 12) : (7 * i + 13 * n + 3) % 64);
      foreach (reads[i][n])
        cfg_write(16'h1000 + 16'h40 * i + reads[i][n], {8'h5e, 8'(i), 8'(n), 8'(reads[i][n])});
      lane_setup(i, 47, 0, 8'h2d, 1, 1);
    end
    cfg_sync();
    for (int i = 0; i < lanes; i++) begin
      first[i] = order_log[i].size();
      sequence_start[i] = next_seq[i];
      push_words(i, 23, 0);
    end
    for (int i = 0; i < lanes; i++)
      wait_underrun(i, 23);
    for (int i = 0; i < lanes; i++)
      foreach (reads[i][n])
        send_frame(i, 4'h3, reads[i][n], $urandom);
    up_wait_all();

    last_read = 0;
    for (int i = 0; i < lanes; i++)
      foreach (messages[i][m])
        if (messages[i][m].kind == 3 && messages[i][m].t > last_read)
          last_read = messages[i][m].t;
    // each read is executed within 16 cycles of reaching the crossing output, so these writes follow it
    while (core_cycle < last_read + 40)
      @(negedge core_clk);
    for (int i = 0; i < lanes; i++)
      foreach (reads[i][n])
        cfg_write(16'h1000 + 16'h40 * i + reads[i][n], {8'ha7, 8'(i), 8'(n), 8'(reads[i][n])});
    cfg_sync();
    wait_core(100);

    // rest of the line and three more
    for (int i = 0; i < lanes; i++)
      push_words(i, 24 + 47 * 3, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    for (int i = 0; i < lanes; i++) begin
      expected.delete();
      expected.push_back({8'h2d, 8'(sequence_start[i])});
      foreach (reads[i][n])
        expected.push_back({8'hf0, 8'(sequence_start[i] + 1 + n)});
      for (int n = 0; n < 3; n++)
        expected.push_back({8'h2d, 8'(sequence_start[i] + 1 + reads[i].size() + n)});
      order_check(i, first[i], expected, $sformatf("%0d tunneled reads held behind a video packet, later lines sent after they were executed",
                                                   reads[i].size()));
    end
    $display("ordering: tunneled reads last at the crossing output in cycle %0d, host writes to their words from cycle %0d", last_read, last_read + 40);
  endtask

  // requests while core_clk is stopped
  task automatic stopped_clock_requests();
    int numbers [8][$];
    int first [8];
    int table_end [8];
    bit [15:0] expected[$];
    realtime stopped;

    for (int i = 0; i < lanes; i++)
      lane_setup(i, 47, 0, 8'h2e, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, 47 * 8, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    for (int i = 0; i < lanes; i++) begin
      int n;
      n = next_seq[i];
      case (i)
        0: numbers[i] = '{n - 3, n - 5, n - 5};
        1: numbers[i] = '{n - 2, n - 6};
        2: numbers[i] = '{n - 6, n - 2, n - 1};
        3: numbers[i] = '{n - 4, n + 90};
        4: numbers[i] = '{n + 90, n - 4};
        5: numbers[i] = '{n - 1, n - 1, n - 8};
        6: numbers[i] = '{n - 7, n + 90, n - 3};
        default: numbers[i] = '{n - 8, n - 8};
      endcase
      foreach (numbers[i][k])
        numbers[i][k] = numbers[i][k] & 255;
      table_end[i] = history[i].size();
      first[i] = order_log[i].size();
    end

    @(negedge core_clk);
    core_clock_on = 0;
    stopped = $realtime;
    for (int i = 0; i < lanes; i++)
      foreach (numbers[i][k])
        send_frame(i, 4'h1, numbers[i][k], $urandom);
    while (upstream_busy())
      #(up_period);
    #(4 * up_period);
    core_clock_on = 1;
    $display("ordering: core_clk stopped for %0.0f ns in cycle %0d while the requests arrived", $realtime - stopped, core_cycle);
    up_wait_all();
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    for (int i = 0; i < lanes; i++) begin
      string asked;
      order_expect(i, table_end[i], numbers[i], expected);
      asked = "";
      foreach (numbers[i][k])
        asked = {asked, $sformatf(" %0d", numbers[i][k])};
      order_check(i, first[i], expected, $sformatf("requests for%s sent while core_clk was stopped", asked));
    end
  endtask

  function automatic bit order_same(int i, int first, ref bit [15:0] expected[$]);
    if (order_log[i].size() - first != expected.size())
      return 0;
    foreach (expected[k])
      if (order_log[i][first + k] != expected[k])
        return 0;
    return 1;
  endfunction

  // H0 order for requests behind a held packet with three lines queued after it
  // a hit ahead of a later request replays one packet, since that request ends the replay; the line
  // after the held packet is prepared when the first miss is served and leaves ahead of that miss
  // packet, and a second miss may or may not find the next line prepared
  function automatic void behind_miss_expect(int i, int table_end, int numbers[$], bit line_ahead, ref bit [15:0] expected[$]);
    bit [15:0] fresh[$];
    bit [15:0] line_kind;
    bit [7:0] next;
    int lines;
    bit missed;
    for (int k = table_end - lut_depth; k < table_end; k++)
      if (k >= 0)
        fresh.push_back(history[i][k].words[0]);
    line_kind = {fresh[fresh.size() - 1][15:8], 8'h00};
    next = fresh[fresh.size() - 1][7:0] + 1;
    lines = 3;
    missed = 0;
    expected.delete();
    expected.push_back(fresh[fresh.size() - 1]);
    foreach (numbers[r]) begin
      int hit;
      hit = -1;
      for (int k = fresh.size() - lut_depth; k < fresh.size(); k++)
        if (k >= 0 && fresh[k][7:0] == numbers[r][7:0])
          hit = k;
      if (hit >= 0 && r + 1 < numbers.size()) begin
        expected.push_back(fresh[hit]);
      end else if (hit >= 0) begin
        for (int k = hit; k < fresh.size(); k++)
          expected.push_back(fresh[k]);
      end else begin
        if (!missed || line_ahead) begin
          fresh.push_back(line_kind | next);
          expected.push_back(line_kind | next);
          next++;
          lines--;
        end
        fresh.push_back({8'hf1, next});
        expected.push_back({8'hf1, next});
        next++;
        missed = 1;
      end
    end
    repeat (lines) begin
      expected.push_back(line_kind | next);
      next++;
    end
  endfunction

  // a second request behind a miss packet not yet built
  // lanes 0 to 3 send a miss and a second request, lanes 4 to 7 a hit first; round 0 ends on hits, round 1 on misses
  task automatic requests_behind_miss();
    int numbers [8][$];
    int first [8];
    int table_end [8];
    int ahead;
    bit [15:0] expected[$];
    bit [15:0] alternative[$];

    for (int i = 0; i < lanes; i++)
      lane_setup(i, 40, 0, 8'h2f, 1, 1);
    cfg_sync();
    for (int i = 0; i < lanes; i++)
      push_words(i, 40 * 7, 1);
    for (int i = 0; i < lanes; i++)
      wait_lane_idle(i);

    ahead = 0;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < lanes; i++) begin
        int held;
        held = next_seq[i];
        // in round 1, lanes 1, 3 and 6 ask second for a number that is in the table when the request
        // arrives and pushed out by the new packets before it is served
        case (8 * round + i)
          0: numbers[i] = '{held + 120, held};
          1: numbers[i] = '{held - 9, held + 1};
          2: numbers[i] = '{held + 60, held + 2};
          3: numbers[i] = '{held - 8, held - 5};
          4: numbers[i] = '{held - 3, held + 90, held + 1};
          5: numbers[i] = '{held, held - 12, held + 2};
          6: numbers[i] = '{held - 7, held + 200, held - 4};
          7: numbers[i] = '{held - 1, held + 33, held - 1};
          8: numbers[i] = '{held + 120, held + 121};
          9: numbers[i] = '{held - 9, held - 6};
          10: numbers[i] = '{held + 60, held + 60};
          11: numbers[i] = '{held - 8, held - 7};
          12: numbers[i] = '{held - 3, held + 90, held + 91};
          13: numbers[i] = '{held, held - 12, held - 12};
          14: numbers[i] = '{held - 7, held + 200, held - 6};
          default: numbers[i] = '{held - 1, held + 33, held + 130};
        endcase
        foreach (numbers[i][k])
          numbers[i][k] = numbers[i][k] & 255;
        table_end[i] = history[i].size() + 1;
        first[i] = order_log[i].size();
        push_words(i, 20, 0);
      end
      for (int i = 0; i < lanes; i++)
        wait_underrun(i, 20);
      for (int i = 0; i < lanes; i++)
        foreach (numbers[i][n])
          send_frame(i, 4'h1, numbers[i][n], $urandom);
      up_wait_all();
      wait_core(60);

      // rest of the held line and three more in full beats
      for (int i = 0; i < lanes; i++)
        push_words(i, 20 + 40 * 3, 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);

      for (int i = 0; i < lanes; i++) begin
        string asked;
        int waiting;
        waiting = 0;
        foreach (messages[i][m])
          waiting += messages[i][m].kind == 1;
        if (waiting != 0 || stream[i].size() != 0 || history[i].size() < table_end[i]) begin
          fail($sformatf("lane %0d stopped with %0d requests unserved and %0d line words unsent", i, waiting, stream[i].size()));
          continue;
        end
        asked = "";
        foreach (numbers[i][k])
          asked = {asked, $sformatf(" %0d", numbers[i][k])};
        behind_miss_expect(i, table_end[i], numbers[i], 0, expected);
        behind_miss_expect(i, table_end[i], numbers[i], 1, alternative);
        if (!order_same(i, first[i], alternative))
          order_check(i, first[i], expected, $sformatf("requests for%s while packet %0d waits in an underrun with three lines behind it%s",
                                                       asked, history[i][table_end[i] - 1].seq, round == 0 ? "" : {" (or", h0_text(alternative), ")"}));
        else if (round == 1)
          ahead++;
        if (i == 4)
          $display("ordering: round %0d lane 4 asked for%s, H0 words with the next line ahead of each miss%s", round, asked, h0_text(alternative));
      end
    end
    $display("ordering: the next line left ahead of the second miss packet on %0d of %0d lanes", ahead, lanes);
  endtask

  // read-back across resets
  task automatic run_readback();
    int tag;
    int lengths [12] = '{8, 8, 20, 20, 40, 40, 12, 12, 30, 30, 16, 24};
    int rises [12] = '{2, 3, 12, 6, 30, 45, 70, 60, 20, 25, 1, 90};
    bit [15:0] reads [7] = '{16'h0133, 16'h0113, 16'h0133, 16'h0133, 16'h01d3, 16'h0193, 16'h01b3};
    bit [15:0] address;
    bit [31:0] value;
    int answered;
    int carried;

    bring_up();

    // fab_rst_n with a read waiting for room
    if (part == 0 || part == 1) begin
      mready_mode = 1;
      foreach (reads[n])
        void'(cfg_read(reads[n]));
      while (pending[15].size() > 0 || offer_valid)
        @(posedge fab_clk);
      wait_fab(100);
      apply_resets(0, 1, 0, 8, 14);

      // only the ID read answered after it
      readback_log.delete();
      readback_logging = 1;
      wait_ingest_open();
      null_all();
      mready_mode = 0;
      cfg_read_wait(16'h0000, value);
      wait_fab(200);
      readback_logging = 0;
      if (readback_log.size() != 1 || readback_log[0] != 32'h00000000)
        fail($sformatf("read-backs after fab_rst_n with a read of 01d3 waiting for room: word 0%s, expected only 00000000 of the ID read",
                       word_text(readback_log)));
    end

    // fab_rst_n swept across a read
    // shadow and plain reads in turn, first with room in the read-back queue, then behind a full one
    if (part == 0 || part == 2) begin
      answered = 0;
      for (int full = 0; full < bound[2]; full++)
        for (int k = 0; k < bound[26]; k++) begin
          address = k % 2 == 0 ? 16'h1000 + 16'h40 * (k % 8) + k : 16'h0005;
          cfg_write(address, {16'hd00d, 16'(k)});
          cfg_sync();
          if (full) begin
            mready_mode = 1;
            for (int n = 0; n < bound[4]; n++)
              void'(cfg_read(16'h0003));
            while (pending[15].size() > 0 || offer_valid)
              @(posedge fab_clk);
            wait_fab(40);
          end

          tag = cfg_read(address);
          while (pending[15].size() > 0 || offer_valid)
            @(posedge fab_clk);
          repeat (k) @(posedge fab_clk);
          apply_resets(0, 1, 0);
          answered += read_done.exists(tag);

          readback_log.delete();
          readback_logging = 1;
          wait_ingest_open();
          null_all();
          mready_mode = 0;
          cfg_read_wait(16'h0000, value);
          wait_fab(60);
          readback_logging = 0;
          if (readback_log.size() != 1 || readback_log[0] != 32'h00000000)
            fail($sformatf("read-backs after fab_rst_n %0d fab_clk cycles after a read of %04x was taken%s: word 0%s, expected only 00000000 of the ID read",
                           k, address, full ? " behind a full read-back queue" : "", word_text(readback_log)));
        end
      $display("readback: %0d of %0d reads swept across fab_rst_n were answered before it", answered, 2 * 26);
    end

    // core_rst_n alone with a read-back on m_axis
    // word 1 waits in odd rounds, and two more reads are queued in every third
    if (part == 0 || part == 3) begin
      carried = 0;
      for (int n = 0; n < bound[12]; n++) begin
        bit word1_waits;
        int guard;
        word1_waits = n % 2;
        cfg_write(16'h0005, 32'h5ca10000 + n);
        cfg_sync();
        mready_budget = word1_waits;
        mready_mode = word1_waits ? 3 : 1;
        tag = cfg_read(16'h0005);
        if (n % 3 == 2) begin
          void'(cfg_read(16'h0000));
          void'(cfg_read(16'h0001));
        end

        guard = 0;
        while (!(m_axis_tvalid === 1'b1 && readback_phase == word1_waits) && guard < 200) begin
          @(posedge fab_clk);
          guard++;
        end
        wait_fab(6);
        fork
          apply_resets(1, 0, 0, lengths[n]);
          begin
            wait_fab(rises[n]);
            mready_mode = 0;
          end
        join
        carried += readback_owed_at_cut > 0;

        guard = 0;
        while (!read_done.exists(tag) && guard < 400) begin
          @(posedge fab_clk);
          guard++;
        end
        // a fab_rst_n clears what is left, so that the next round starts clean
        if (!read_done.exists(tag)) begin
          fail($sformatf("read-back of 0005 with word %0d on m_axis at core_rst_n (%0d core_clk cycles, m_axis_tready rising %0d fab_clk cycles in) never completed",
                         word1_waits, lengths[n], rises[n]));
          apply_resets(0, 1, 0);
        end

        wait_ingest_open();
        null_all();
        cfg_read_wait(16'h0000, value);
      end
      $display("readback: %0d of 12 core_rst_n rounds left a packet on m_axis to finish after the reset had acted", carried);
    end
    wait_quiet();
    check_registers();
  endtask

  // replays from the row being filled and around it
  task automatic run_window_row();
    int newest [8];
    int back [8];
    int lead [8];
    int start [8];
    int asked [8];
    int replayed [8];

    bring_up();
    if (lut_depth < 9) begin
      fail($sformatf("window_row needs LUT_DEPTH 9 or more, so that nine packets can span 1022 words; CAPABILITY gives %0d", lut_depth));
      return;
    end

    // newest word at each row position, first word 1021 to 1024 words back
    // three of the sixteen start in the row being filled, after the write position
    for (int round = 0; round < bound[2]; round++) begin
      for (int i = 0; i < lanes; i++) begin
        newest[i] = 2 * round + i / 4;
        back[i] = 1021 + i % 4;
      end

      // row offset from a short packet
      for (int i = 0; i < lanes; i++) begin
        lead[i] = 1;
        while ((committed[i] + lead[i] + 6) % 4 != ((newest[i] + 1 - back[i]) & 3))
          lead[i]++;
        lane_setup(i, lead[i], 0, 8'h34, 1, 1);
      end
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, lead[i], 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);

      // eight full packets
      for (int i = 0; i < lanes; i++) begin
        start[i] = committed[i];
        lane_setup(i, 112, 0, 8'h35, 1, 1);
      end
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, 112 * 8, 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);

      // last packet of the span
      for (int i = 0; i < lanes; i++)
        lane_setup(i, back[i] - 8 * 118 - 6, 0, 8'h36, 1, 1);
      cfg_sync();
      for (int i = 0; i < lanes; i++)
        push_words(i, back[i] - 8 * 118 - 6, 1);
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);

      // request for the oldest of the nine
      for (int i = 0; i < lanes; i++) begin
        replayed[i] = replayed_packets[i];
        if (committed[i] - start[i] != back[i] || (committed[i] - 1) % 4 != newest[i] || history[i].size() < 9) begin
          fail($sformatf("lane %0d window set-up: oldest packet %0d words back, newest word at row position %0d", i, committed[i] - start[i], (committed[i] - 1) % 4));
          continue;
        end
        asked[i] = history[i][history[i].size() - 9].seq;
        send_frame(i, 4'h1, asked[i], $urandom);
      end
      up_wait_all();
      for (int i = 0; i < lanes; i++)
        wait_lane_idle(i);

      for (int i = 0; i < lanes; i++) begin
        replayed[i] = replayed_packets[i] - replayed[i];
        if (replayed[i] != 9)
          fail($sformatf("lane %0d replay of packet %0d, whose first word is %0d words back with the newest word at row position %0d: %0d of 9 packets replayed",
                         i, asked[i], back[i], newest[i], replayed[i]));
      end
      $display("window_row: LUT_DEPTH %0d, newest words at row positions %0d and %0d, packets replayed %p", lut_depth, newest[0], newest[4], replayed);

      // a lane that hung stays so until core_rst_n, so every round starts from one
      up_wait_all();
      wait_quiet();
      check_registers();
      apply_resets(1, 0, 0);
      wait_ingest_open();
      null_all();
    end
    wait_quiet();
    check_registers();
  endtask

  // test mode: every clock root on scan_clk, resets held off by their test-mode terms
  int scan_edge = 0;
  bit [15:0] scan_rx [8][$];
  bit [31:0] scan_words [$];
  bit scan_fclk_check = 0;
  int scan_open_edge = -1;
  // with one clock everywhere the clear handshakes are cycle-exact, and a reset copy that
  // misses its test-mode term holds its unit for one more edge, which moves them
  int scan_nibble_edge = 10;
  int scan_ingest_edge = 11;

  always @(posedge scan_clk)
    if (test_mode)
      scan_edge++;

  always @(negedge scan_clk) begin
    if (test_mode && !functional_clocks) begin
      if (scan_open_edge < 0 && s_axis_tready === 1'b1)
        scan_open_edge = scan_edge;
      for (int i = 0; i < lanes; i++)
        if (tx_valid[i])
          scan_rx[i].push_back(tx_data[16 * i +: 16]);
        else if (tx_data[16 * i +: 16] != 0)
          fail($sformatf("lane %0d tx_data %04x while tx_valid is low in test mode", i, tx_data[16 * i +: 16]));
      if (m_axis_tvalid)
        scan_words.push_back(m_axis_tdata);
    end
  end

  // forwarded clocks follow scan_clk inverted, through the output gates
  always @(posedge scan_clk) begin
    #2.5;
    if (scan_fclk_check && tx_fclk !== 8'h00)
      fail($sformatf("tx_fclk %b while scan_clk is high in test mode", tx_fclk));
  end

  always @(negedge scan_clk) begin
    #2.5;
    if (scan_fclk_check && tx_fclk !== 8'hff)
      fail($sformatf("tx_fclk %b while scan_clk is low in test mode", tx_fclk));
  end

  // one beat, held from a falling edge of scan_clk until a rising edge takes it
  task automatic scan_beat(bit [3:0] dest, bit [127:0] data, bit [15:0] keep, bit last);
    int guard;
    guard = 0;
    @(negedge scan_clk);
    while (s_axis_dest_ready[dest == 15 ? 8 : dest] !== 1'b1 && guard < 200) begin
      @(negedge scan_clk);
      guard++;
    end
    s_axis_tvalid = 1;
    s_axis_tdest = dest;
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tlast = last;
    guard = 0;
    while (s_axis_tready !== 1'b1 && guard < 200) begin
      @(negedge scan_clk);
      guard++;
    end
    @(negedge scan_clk);
    s_axis_tvalid = 0;
    if (guard == 200)
      fail($sformatf("test mode: beat to %0d never taken", dest));
  endtask

  task automatic scan_command(bit [7:0] opcode, bit [15:0] addr, bit [31:0] data);
    scan_beat(15, {64'd0, data, addr, 8'd0, opcode}, 16'hffff, 1);
  endtask

  task automatic scan_switch(bit on);
    @(negedge scan_clk);
    functional_clocks = !on;
    #2;
    test_mode = on;
    scan_en = on;
    scan_edge = 0;
  endtask

  task automatic run_scan();
    bit [15:0] expected [8][$];

    // reset in functional mode, then test mode with every reset pin still low
    // test mode comes only after a reset, because from power-up the lanes' assertions see
    // whatever state the flip-flops start in
    up_rst_n = 0;
    on_core_reset_start();
    on_fab_reset_start();
    on_ingest_close();
    repeat (400) @(posedge core_clk);
    scan_switch(1);
    scan_fclk_check = 1;
    scan_open_edge = -1;
    for (int i = 0; i < lanes; i++)
      scan_rx[i].delete();
    scan_words.delete();

    // a GPIO frame on every lane, its first nibble at the earliest edge that takes one
    fork
      begin
        bit [63:0] bits [8];
        for (int i = 0; i < lanes; i++)
          bits[i] = up_frame(4'h4, 0, 32'h30 + i);
        while (scan_edge < scan_nibble_edge - 1)
          @(negedge scan_clk);
        for (int n = 0; n < 16; n++) begin
          for (int i = 0; i < lanes; i++) begin
            up_valid_drive[i] = 1;
            up_nibble[i] = bits[i][63 - 4 * n -: 4];
          end
          @(negedge scan_clk);
        end
        for (int i = 0; i < lanes; i++)
          up_valid_drive[i] = 0;
      end
      begin
        repeat (30) @(negedge scan_clk);
        if (scan_open_edge != scan_ingest_edge)
          fail($sformatf("test mode: s_axis_tready rose at scan_clk edge %0d, expected %0d", scan_open_edge, scan_ingest_edge));
      end
    join

    // settings, then a line for every lane while the dispatch and queue read gates are closed
    for (int d = 0; d < lanes; d++)
      scan_beat(d, 0, 0, 1);
    scan_beat(15, 0, 0, 1);
    for (int i = 0; i < lanes; i++) begin
      scan_command(8'h01, 16'h0101 + 16'h20 * i, 8);
      scan_command(8'h01, 16'h0100 + 16'h20 * i, 1);
    end
    repeat (60) @(negedge scan_clk);
    scan_en = 0;
    for (int i = 0; i < lanes; i++) begin
      bit [127:0] data;
      bit [15:0] words[$];
      for (int k = 0; k < 8; k++)
        data[16 * k +: 16] = payload_word(i, k);
      scan_beat(i, data, 16'hffff, 1);
      words = '{16'h2b00, 16'd8, 16'd0, 16'd0};
      for (int k = 0; k < 8; k++)
        words.push_back(payload_word(i, k));
      seal_packet(words);
      expected[i] = words;
    end
    repeat (40) @(negedge scan_clk);
    for (int i = 0; i < lanes; i++)
      if (scan_rx[i].size() != 0)
        fail($sformatf("test mode: lane %0d sent with scan_en low, before the gated units could run", i));

    // scan_en clocks the gated units through their test enables
    scan_en = 1;
    repeat (200) @(negedge scan_clk);
    for (int i = 0; i < lanes; i++)
      if (scan_rx[i].size() != expected[i].size() || !same_words(scan_rx[i], expected[i]))
        fail($sformatf("test mode: lane %0d sent %0d words, expected the %0d-word packet %p", i, scan_rx[i].size(), expected[i].size(), expected[i]));

    // read-back of every lane's GPIO
    for (int i = 0; i < lanes; i++)
      scan_command(8'h02, 16'h0118 + 16'h20 * i, 0);
    repeat (60) @(negedge scan_clk);
    if (scan_words.size() != 2 * lanes)
      fail($sformatf("test mode: %0d read-back words, expected %0d", scan_words.size(), 2 * lanes));
    else
      for (int i = 0; i < lanes; i++)
        if (scan_words[2 * i] != {16'h0118 + 16'h20 * i, 16'h0000} || scan_words[2 * i + 1] != 32'h30 + i)
          fail($sformatf("test mode: lane %0d GPIO read-back %08x %08x, expected %08x", i, scan_words[2 * i], scan_words[2 * i + 1], 32'h30 + i));
    scan_fclk_check = 0;
  endtask

  // watchdog
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("watchdog_ns=%d", limit));
    #(limit * 1.0);
    if (!finished) begin
      $display("MISMATCH watchdog: run %s still going after %0d ns", test_name, limit);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // self-test of the reference code
  task automatic self_test();
    bit [15:0] words[$];
    bit [31:0] crc;
    string text;
    text = "123456789";
    crc = 32'hffffffff;
    for (int k = 0; k < bound[9]; k++)
      crc = crc32_byte(crc, text[k]);
    if (~crc != 32'hcbf43926)
      fail("reference crc-32 check value");
    if (crc16_ccitt({8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36}) == 0)
      fail("reference crc-16");
    begin
      bit [15:0] crc16;
      crc16 = 16'hffff;
      for (int k = 0; k < bound[9]; k++)
        for (int b = 7; b >= 0; b--) begin
          bit top;
          top = crc16[15] ^ text[k][b];
          crc16 = crc16 << 1;
          if (top)
            crc16 = crc16 ^ 16'h1021;
        end
      if (crc16 != 16'h29b1)
        fail("reference crc-16 check value");
    end
    for (int n = 0; n < 3; n++) begin
      words.delete();
      for (int k = 0; k < 4 + 40 * n + 1; k++)
        words.push_back($urandom);
      seal_packet(words);
      if (!rs_syndromes_zero(words, 0, words.size()))
        fail("reference Reed-Solomon code word has a nonzero syndrome");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    if ($value$plusargs("period_ns=%f", core_period))
      ;
    void'($urandom(seed));
    lanes = 8 + 0 * seed;
    for (int k = 0; k <= 64; k++)
      bound[k] = k + 0 * seed;
    init_tables();
    self_test();
    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "replay": run_replay();
      "config": run_config();
      "errors": run_errors();
      "shadow": run_shadow();
      "resets": run_resets();
      "sweep": run_sweep();
      "ordering": run_ordering();
      "readback": run_readback();
      "window_row": run_window_row();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finished = 1;
    $display("run %s: %0d core cycles, %0d beats taken, video packets %p, replays %p, misses %p, shadow responses %p",
             test_name, core_cycle, beats_taken, video_packets, replays_served, misses_served, control_packets);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
