// Self-checking top-level testbench of bolero_spt, driven by the case files in tests/cases
/* verilator lint_off ZERODLY */
/* verilator lint_off INITIALDLY */
module bolero_spt_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int RESCAN_DEPTH = 1 << 14;
  localparam int NUM_FLOWS = 1024;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  // A wait step ends after this many core cycles with no output offered, which
  // is longer than four passes of a full cell queued behind a busy engine.
  localparam int QUIET_CYCLES = 1500;
  localparam int SETTLE_CYCLES = 300;
  localparam int DRAIN_DEFAULT = 3000;
  localparam int READY_STALL_LIMIT = 20000;
  localparam int WARMUP_RECORDS = 256;
  localparam longint WINDOW_CYCLES = 16000;
  localparam int FIGURE_GOAL = 7990;
  localparam int STRETCH_GOAL = 7990;
  localparam int CFG_DEPTH = 1 << 14;
  // A flow's next in-order cell makes its first lookup at most 4 cycles after
  // the previous cell's last lookup, so for a successor of L bytes the two
  // last lookups, and the records made after them, are at most L + 3 core
  // cycles apart.
  localparam int HANDOFF_CYCLES = 4;
  // A lone cell counts as such only after this many quiet cycles.
  localparam int LONE_QUIET = 100;
  // Other flows behind one flow's burst wait about 1,000 cycles without the
  // dispatcher's rules 2 and 3, so every one of their records must leave
  // sooner than that after their first beat.
  localparam longint BURST_WAIT_LIMIT = 1000;
  localparam real EV_PERIOD_NS = 1.428;
  localparam realtime DRIVE_DELAY = 50ps;
  localparam logic [15:0] LOST_EPOCH = 16'hffff;

  // Ports and the block
  `include "bolero_spt_dut.svh"

  // Run settings
  // A run plays the cases that +test names, joined by plus signs, in turn.
  // Each case after the first starts from a reset of both sides.
  string test_list;
  string case_names [$];
  string test_name;
  string case_dir;
  real core_period_ns;
  int ev_offset_ps;
  bit ev_locked;
  int drain_cycles;
  bit match_stalls = 0;
  bit rq_stalls = 0;
  bit started = 0;
  bit trace = 0;
  bit stream_done = 0;
  longint core_cycle = 0;

  // Case files
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [87:0] expect_word [0:EXPECT_DEPTH-1];
  logic [63:0] rescan_word [0:RESCAN_DEPTH-1];
  logic [63:0] cfg_word [0:CFG_DEPTH-1];
  int stim_lines;
  int expect_lines;
  int rescan_lines;
  int beat_count;
  int control_count;
  int reset_count;
  longint idle_total;
  longint accept_cycle [0:STIM_DEPTH-1];
  longint offer_cycle [0:STIM_DEPTH-1];
  int offer_quiet [0:STIM_DEPTH-1];
  int mark_count;

  // Expected match records and responses
  logic [71:0] expected_record [0:EXPECT_DEPTH-1];
  int expected_epoch [0:EXPECT_DEPTH-1];
  bit may_be_lost [0:EXPECT_DEPTH-1];
  byte expected_status [0:EXPECT_DEPTH-1];
  longint arrival_cycle [0:EXPECT_DEPTH-1];
  int next_in_flow [0:EXPECT_DEPTH-1];
  int flow_head [0:NUM_FLOWS-1];
  int flow_tail [0:NUM_FLOWS-1];
  int response_order [0:EXPECT_DEPTH-1];
  int response_count;
  int response_head;
  int pending_by_epoch [int];
  int records_pending;

  // Expected rescan requests
  logic [63:0] rescan_expected [0:RESCAN_DEPTH-1];
  bit rescan_may_be_lost [0:RESCAN_DEPTH-1];
  byte rescan_status [0:RESCAN_DEPTH-1];
  int rescan_next [0:RESCAN_DEPTH-1];
  int rescan_head [0:NUM_FLOWS-1];
  int rescan_tail [0:NUM_FLOWS-1];
  int rescans_pending;

  localparam byte PENDING = 0;
  localparam byte ARRIVED = 1;
  localparam byte LOST = 2;

  // Back-to-back cells of one flow
  int pair_count = 0;
  int pair_first_eop [0:STIM_DEPTH/8-1];
  int pair_second_eop [0:STIM_DEPTH/8-1];
  int pair_first_record [0:STIM_DEPTH/8-1];
  int pair_second_record [0:STIM_DEPTH/8-1];
  int pair_between [0:STIM_DEPTH/8-1];
  bit pair_check_on = 0;

  // Reset windows
  // From the release of a core reset until the first new beat is taken, no
  // record or rescan request may be offered, because everything made before
  // the reset is gone by then and nothing new has been made.
  bit core_reset_window = 0;
  bit rq_quiet_window = 0;
  bit match_quiet_window = 0;
  bit core_checking = 0;
  bit ev_checking = 0;

  // Output statistics
  int matches_seen = 0;
  int responses_seen = 0;
  int rescans_seen = 0;
  int may_be_lost_seen = 0;
  int quiet_cycles = 0;
  int input_stall_cycles = 0;
  longint window_start = -1;
  longint window_start_ns = 0;
  int window_records = 0;
  int after_window_records = 0;

  // Failure report
  function automatic string decode(logic [71:0] record);
    if (record[71:70] == 2'd0)
      return $sformatf("%018h (match flow %0d seq %0d state %0d)",
                       record, record[69:60], record[59:28], record[27:20]);
    if (record[71:70] == 2'd1)
      return $sformatf("%018h (response tag %02h word %0d data %014h)",
                       record, record[69:62], record[61:56], record[55:0]);
    return $sformatf("%018h (kind %0d)", record, record[71:70]);
  endfunction

  function automatic string decode_rescan(logic [63:0] word);
    return $sformatf("flow %0d seq %0d state %0d reason %0d",
                     word[63:54], word[53:22], word[21:14], word[13:11]);
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL: %s (at %0.3f ns, core cycle %0d, test %s)",
             reason, $realtime / 1ns, core_cycle, test_name);
    $error("%s", reason);
    $finish;
  endtask

  // Clocks
  initial begin
    int core_high_ps;
    int core_low_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.149;
    core_high_ps = $rtoi(core_period_ns * 500.0 + 0.5);
    core_low_ps = $rtoi(core_period_ns * 1000.0 + 0.5) - core_high_ps;
    #(211 * 1ps);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps * 1ps);
      core_clk = 1'b0;
      #(core_low_ps * 1ps);
    end
  end

  // With +ev_locked, ev_clk runs at the core period with a fixed phase, so
  // every record spends the same number of edges in the crossing and the
  // handoff checks need no allowance for it.
  initial begin
    int ev_high_ps;
    int ev_low_ps;
    real locked_period_ns;
    if (!$value$plusargs("ev_offset_ps=%d", ev_offset_ps))
      ev_offset_ps = 537;
    ev_locked = $test$plusargs("ev_locked");
    if (ev_locked) begin
      if (!$value$plusargs("period_ns=%f", locked_period_ns))
        locked_period_ns = 1.149;
      ev_high_ps = $rtoi(locked_period_ns * 500.0 + 0.5);
      ev_low_ps = $rtoi(locked_period_ns * 1000.0 + 0.5) - ev_high_ps;
    end else begin
      ev_high_ps = $rtoi(EV_PERIOD_NS * 500.0 + 0.5);
      ev_low_ps = ev_high_ps;
    end
    #(ev_offset_ps * 1ps);
    forever begin
      ev_clk = 1'b1;
      #(ev_high_ps * 1ps);
      ev_clk = 1'b0;
      #(ev_low_ps * 1ps);
    end
  end

  // Case loading
  int response_key [0:EXPECT_DEPTH-1];

  task automatic split_cases();
    int start;
    if (!$value$plusargs("test=%s", test_list) || test_list.len() == 0)
      fail("no +test=NAME given");
    start = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == "+") begin
        if (i == start)
          fail($sformatf("empty case name in +test=%s", test_list));
        case_names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  task automatic load_case(string name);
    string base;
    int last_key;

    test_name = name;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    base = {case_dir, "/", test_name};
    foreach (stim[i]) stim[i] = '1;
    foreach (accept_cycle[i]) accept_cycle[i] = 0;
    foreach (expect_word[i]) expect_word[i] = '1;
    foreach (rescan_word[i]) rescan_word[i] = '1;
    foreach (cfg_word[i]) cfg_word[i] = '1;
    cfg_word[0] = '0;
    cfg_word[1] = '0;
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".expect"}, expect_word);
    $readmemh({base, ".rescan"}, rescan_word);
    $readmemh({base, ".cfg"}, cfg_word);

    // Settings
    drain_cycles = (cfg_word[0][15:0] == 0) ? DRAIN_DEFAULT : int'(cfg_word[0][15:0]);
    match_stalls = cfg_word[0][16];
    rq_stalls = cfg_word[0][17];
    trace = $test$plusargs("trace");
    if ($test$plusargs("stall")) begin
      match_stalls = 1'b1;
      rq_stalls = 1'b1;
      drain_cycles = drain_cycles + DRAIN_DEFAULT;
    end
    begin
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = int'(cfg_word[0][63:32]);
      void'($urandom(seed));
    end

    // Stimulus
    stim_lines = 0;
    beat_count = 0;
    control_count = 0;
    reset_count = 0;
    idle_total = 0;
    while (stim_lines < STIM_DEPTH && stim[stim_lines] !== '1) begin
      if (stim[stim_lines][127:124] == 4'he) begin
        control_count++;
        if (stim[stim_lines][123:120] inside {4'd1, 4'd2, 4'd3})
          reset_count++;
      end else begin
        beat_count++;
        idle_total += longint'(stim[stim_lines][127:120]);
      end
      stim_lines++;
    end
    if (stim_lines == STIM_DEPTH)
      fail("stimulus has no end line or is too long");
    if (stim_lines == 0)
      fail($sformatf("no stimulus read from %s.stim", base));

    // Match records and responses
    foreach (flow_head[f]) begin
      flow_head[f] = -1;
      flow_tail[f] = -1;
      rescan_head[f] = -1;
      rescan_tail[f] = -1;
    end
    expect_lines = 0;
    response_count = 0;
    records_pending = 0;
    pending_by_epoch.delete();
    last_key = 0;
    while (expect_lines < EXPECT_DEPTH && expect_word[expect_lines] !== '1) begin
      int i;
      i = expect_lines;
      expected_record[i] = expect_word[i][71:0];
      expected_epoch[i] = int'(expect_word[i][87:72]);
      may_be_lost[i] = (expect_word[i][87:72] == LOST_EPOCH);
      expected_status[i] = PENDING;
      next_in_flow[i] = -1;
      case (expected_record[i][71:70])
        2'd0: begin
          int flow;
          flow = int'(expected_record[i][69:60]);
          if (flow_tail[flow] < 0)
            flow_head[flow] = i;
          else
            next_in_flow[flow_tail[flow]] = i;
          flow_tail[flow] = i;
          if (!may_be_lost[i]) begin
            records_pending++;
            if (pending_by_epoch.exists(expected_epoch[i]))
              pending_by_epoch[expected_epoch[i]]++;
            else
              pending_by_epoch[expected_epoch[i]] = 1;
          end
        end
        2'd1: begin
          // Sort responses by epoch, keeping file order within one epoch.
          // A "may be lost" response stays behind its neighbour in the file.
          int key;
          int position;
          key = may_be_lost[i] ? last_key : expected_epoch[i];
          last_key = key;
          position = response_count;
          while (position > 0 && response_key[position-1] > key) begin
            response_key[position] = response_key[position-1];
            response_order[position] = response_order[position-1];
            position--;
          end
          response_key[position] = key;
          response_order[position] = i;
          response_count++;
          if (!may_be_lost[i])
            records_pending++;
        end
        default: fail($sformatf("expected record %0d has kind %0d", i, expected_record[i][71:70]));
      endcase
      expect_lines++;
    end
    response_head = 0;

    // Rescan requests
    // Bit 0 of a request marks one that a core reset may take away, because
    // the case holds rq_ready low across that reset.
    rescan_lines = 0;
    rescans_pending = 0;
    while (rescan_lines < RESCAN_DEPTH && rescan_word[rescan_lines] !== '1) begin
      int i;
      int flow;
      i = rescan_lines;
      flow = int'(rescan_word[i][63:54]);
      rescan_expected[i] = {rescan_word[i][63:1], 1'b0};
      rescan_may_be_lost[i] = rescan_word[i][0];
      rescan_status[i] = PENDING;
      rescan_next[i] = -1;
      if (rescan_tail[flow] < 0)
        rescan_head[flow] = i;
      else
        rescan_next[rescan_tail[flow]] = i;
      rescan_tail[flow] = i;
      if (!rescan_may_be_lost[i])
        rescans_pending++;
      rescan_lines++;
    end

    // Timed cells
    mark_count = 0;
    while (2 + mark_count < CFG_DEPTH && cfg_word[2 + mark_count] !== '1)
      mark_count++;
    if (2 + mark_count == CFG_DEPTH)
      fail("timing marks have no end line or are too many");

    find_pairs();
    $display("case %s: %0d beats, %0d control lines, %0d expected records, %0d responses, %0d rescans, %0d back-to-back pairs, %0d timing marks",
             test_name, beat_count, control_count, expect_lines - response_count, response_count,
             rescan_lines, pair_count, mark_count);
  endtask

  // Back-to-back pairs
  // A pair is two full in-order cells of one flow, each expected to match at
  // its last byte, with no idle beat. They are adjacent in the stream, or one
  // cell of another flow, of at most four beats, lies between them. The first
  // cell must not lie behind any earlier cell of the flow since its last flow
  // write, so no early record can make the flow wait for resolve between the
  // two. A sequence number that the flow matches more than once is left out.
  function automatic int find_record(int flow, logic [31:0] seq);
    int p;
    int found;
    found = -1;
    p = flow_head[flow];
    while (p >= 0) begin
      if (expected_record[p][59:28] == seq) begin
        if (found >= 0 || may_be_lost[p])
          return -1;
        found = p;
      end
      p = next_in_flow[p];
    end
    return found;
  endfunction

  task automatic find_pairs();
    bit seen [0:NUM_FLOWS-1];
    logic [31:0] reach [0:NUM_FLOWS-1];
    int line;
    int previous_first;
    int previous_eop;
    bit previous_clear;
    int between;
    bit open;
    int first;
    int beats;
    bit clean;

    pair_count = 0;
    foreach (seen[f]) seen[f] = 1'b0;
    previous_first = -1;
    previous_eop = -1;
    previous_clear = 1'b0;
    between = 0;
    open = 1'b0;
    first = -1;
    beats = 0;
    clean = 1'b0;
    for (line = 0; line < stim_lines; line++) begin
      logic [127:0] word;
      word = stim[line];
      if (word[127:124] == 4'he) begin
        if (word[123:120] inside {4'd1, 4'd3})
          foreach (seen[f]) seen[f] = 1'b0;
        open = 1'b0;
        previous_eop = -1;
        continue;
      end
      if (word[119]) begin
        open = 1'b1;
        first = line;
        beats = 0;
        clean = (word[127:120] == 0);
      end else if (word[127:120] != 0) begin
        clean = 1'b0;
      end
      if (!open) begin
        previous_eop = -1;
        continue;
      end
      beats++;
      if (!word[118])
        continue;
      open = 1'b0;

      // Cell complete
      begin
        logic [127:0] head;
        int flow;
        logic [31:0] seq;
        bit full;
        bit clear;
        bit short_between;
        head = stim[first];
        flow = int'(head[116:107]);
        seq = head[106:75];
        full = !head[117] && head[74:68] == 7'd64 && beats == 8;
        if (head[117]) begin
          if (head[3:0] == 4'd8)
            seen[head[25:16]] = 1'b0;
          previous_eop = -1;
          continue;
        end
        clear = !seen[flow] || $signed(reach[flow] - seq) <= 0;
        short_between = !full && clean && beats <= 4 && between == 0 && previous_eop == first - 1
                         && int'(stim[previous_first][116:107]) != flow;
        if (full && clean && previous_eop == first - 1 - between && previous_clear
            && int'(stim[previous_first][116:107]) == flow
            && stim[previous_first][106:75] + 32'd64 == seq) begin
          int record_first;
          int record_second;
          record_first = find_record(flow, seq - 32'd1);
          record_second = find_record(flow, seq + 32'd63);
          if (record_first >= 0 && record_second >= 0) begin
            pair_first_eop[pair_count] = previous_eop;
            pair_second_eop[pair_count] = line;
            pair_first_record[pair_count] = record_first;
            pair_second_record[pair_count] = record_second;
            pair_between[pair_count] = between;
            pair_count++;
          end
        end
        if (!seen[flow] || $signed(seq + {25'd0, head[74:68]} - reach[flow]) > 0)
          reach[flow] = seq + {25'd0, head[74:68]};
        seen[flow] = 1'b1;
        if (short_between) begin
          between = beats;
        end else begin
          previous_first = first;
          previous_eop = full ? line : -1;
          previous_clear = clear;
          between = 0;
        end
      end
    end
  endtask

  // Match output checks
  function automatic int first_required_response();
    int k;
    for (k = response_head; k < response_count; k++)
      if (expected_status[response_order[k]] == PENDING && !may_be_lost[response_order[k]])
        return response_order[k];
    return -1;
  endfunction

  task automatic settle_required(int i);
    expected_status[i] = ARRIVED;
    arrival_cycle[i] = core_cycle;
    if (!may_be_lost[i]) begin
      records_pending--;
      if (expected_record[i][71:70] == 2'd0) begin
        pending_by_epoch[expected_epoch[i]]--;
        if (pending_by_epoch[expected_epoch[i]] == 0)
          pending_by_epoch.delete(expected_epoch[i]);
      end
    end else begin
      may_be_lost_seen++;
    end
  endtask

  task automatic take_match(logic [71:0] record);
    int flow;
    int p;
    int found;
    flow = int'(record[69:60]);

    // Next record of its flow, passing only records that may be lost
    found = -1;
    p = flow_head[flow];
    while (p >= 0) begin
      if (expected_status[p] == PENDING) begin
        if (expected_record[p] == record) begin
          found = p;
          break;
        end
        if (!may_be_lost[p])
          break;
      end
      p = next_in_flow[p];
    end
    if (found < 0)
      report_wrong_match(record, flow);

    p = flow_head[flow];
    while (p != found) begin
      if (expected_status[p] == PENDING)
        expected_status[p] = LOST;
      p = next_in_flow[p];
    end
    while (flow_head[flow] >= 0 && expected_status[flow_head[flow]] != PENDING)
      flow_head[flow] = next_in_flow[flow_head[flow]];

    // Epoch order against responses
    if (!may_be_lost[found]) begin
      int response;
      response = first_required_response();
      if (response >= 0 && expected_epoch[response] < expected_epoch[found])
        fail($sformatf("match %s of epoch %0d left before response %s of configuration cell %0d",
                       decode(record), expected_epoch[found], decode(expected_record[response]), expected_epoch[response]));
    end
    settle_required(found);
    matches_seen++;
  endtask

  task automatic report_wrong_match(logic [71:0] record, int flow);
    int p;
    int head;
    head = -1;
    for (p = 0; p < expect_lines; p++) begin
      if (expected_record[p] != record)
        continue;
      if (expected_status[p] == ARRIVED)
        fail($sformatf("duplicate match record %s (expected record %0d, first seen at core cycle %0d)",
                       decode(record), p, arrival_cycle[p]));
      if (expected_status[p] == LOST)
        fail($sformatf("match record %s arrived after a later record of flow %0d", decode(record), flow));
    end
    p = flow_head[flow];
    while (p >= 0 && (expected_status[p] != PENDING || may_be_lost[p]))
      p = next_in_flow[p];
    head = p;
    if (head < 0)
      fail($sformatf("unexpected match record %s, flow %0d expects no more records", decode(record), flow));
    fail($sformatf("wrong match record: got %s, expected record %0d %s", decode(record), head,
                   decode(expected_record[head])));
  endtask

  task automatic take_response(logic [71:0] record);
    int k;
    int found;
    found = -1;
    for (k = response_head; k < response_count; k++) begin
      int i;
      i = response_order[k];
      if (expected_status[i] != PENDING)
        continue;
      if (expected_record[i] == record) begin
        found = k;
        break;
      end
      if (!may_be_lost[i])
        break;
    end
    if (found < 0) begin
      int i;
      for (k = 0; k < response_count; k++) begin
        i = response_order[k];
        if (expected_record[i] == record && expected_status[i] == ARRIVED)
          fail($sformatf("duplicate response %s", decode(record)));
      end
      i = first_required_response();
      if (i < 0)
        fail($sformatf("unexpected response %s", decode(record)));
      fail($sformatf("wrong response: got %s, expected record %0d %s", decode(record), i,
                     decode(expected_record[i])));
    end

    for (k = response_head; k < found; k++)
      if (expected_status[response_order[k]] == PENDING)
        expected_status[response_order[k]] = LOST;
    begin
      int i;
      int oldest;
      i = response_order[found];
      if (!may_be_lost[i] && pending_by_epoch.first(oldest) != 0 && oldest <= expected_epoch[i])
        fail($sformatf("response %s of configuration cell %0d left before a match record of epoch %0d (%s)",
                       decode(record), expected_epoch[i], oldest, describe_oldest(oldest)));
      settle_required(i);
    end
    while (response_head < response_count && expected_status[response_order[response_head]] != PENDING)
      response_head++;
    responses_seen++;
  endtask

  function automatic string describe_oldest(int epoch);
    int i;
    for (i = 0; i < expect_lines; i++)
      if (expected_status[i] == PENDING && !may_be_lost[i] && expected_record[i][71:70] == 2'd0
          && expected_epoch[i] == epoch)
        return $sformatf("expected record %0d %s", i, decode(expected_record[i]));
    return "none found";
  endfunction

  function automatic string describe_pending();
    int i;
    int response;
    string text;
    text = $sformatf("%0d records and %0d rescans still expected", records_pending, rescans_pending);
    for (i = 0; i < expect_lines; i++)
      if (expected_status[i] == PENDING && !may_be_lost[i] && expected_record[i][71:70] == 2'd0) begin
        text = {text, $sformatf(", first match record %0d %s", i, decode(expected_record[i]))};
        break;
      end
    response = first_required_response();
    if (response >= 0)
      text = {text, $sformatf(", next response record %0d %s", response, decode(expected_record[response]))};
    for (i = 0; i < rescan_lines; i++)
      if (rescan_status[i] == PENDING && !rescan_may_be_lost[i]) begin
        text = {text, $sformatf(", first rescan %0d %s", i, decode_rescan(rescan_expected[i]))};
        break;
      end
    return text;
  endfunction

  task automatic take_record(logic [71:0] record);
    if (trace)
      $display("%0d: record %s", core_cycle, decode(record));
    case (record[71:70])
      2'd0: take_match(record);
      2'd1: take_response(record);
      default: fail($sformatf("record of unknown kind %s", decode(record)));
    endcase

    // Throughput window, counted at the output
    if (record[71:70] == 2'd0 && test_name == "workload") begin
      if (window_start < 0 && matches_seen == WARMUP_RECORDS) begin
        window_start = core_cycle;
        window_start_ns = longint'($realtime / 1ns);
      end else if (window_start >= 0) begin
        if (core_cycle <= window_start + WINDOW_CYCLES)
          window_records++;
        else
          after_window_records++;
      end
    end
  endtask

  // Rescan queue checks
  task automatic take_rescan(logic [63:0] word);
    int flow;
    int p;
    flow = int'(word[63:54]);
    if (trace)
      $display("%0d: rescan %s", core_cycle, decode_rescan(word));
    p = rescan_head[flow];
    while (p >= 0 && rescan_may_be_lost[p] && rescan_expected[p] != word)
      p = rescan_next[p];
    if (p < 0 || rescan_expected[p] != word) begin
      int k;
      p = rescan_head[flow];
      while (p >= 0 && rescan_may_be_lost[p])
        p = rescan_next[p];
      for (k = 0; k < rescan_lines; k++)
        if (rescan_expected[k] == word && rescan_status[k] == ARRIVED)
          fail($sformatf("duplicate rescan request %s", decode_rescan(word)));
      if (p < 0)
        fail($sformatf("unexpected rescan request %s", decode_rescan(word)));
      fail($sformatf("wrong rescan request: got %s, expected request %0d %s", decode_rescan(word), p,
                     decode_rescan(rescan_expected[p])));
    end
    while (rescan_head[flow] != p) begin
      rescan_status[rescan_head[flow]] = LOST;
      rescan_head[flow] = rescan_next[rescan_head[flow]];
    end
    rescan_status[p] = ARRIVED;
    if (!rescan_may_be_lost[p])
      rescans_pending--;
    rescan_head[flow] = rescan_next[p];
    rescans_seen++;
  endtask

  // Random back-pressure
  // Long stalls while beats are still offered fill the match FIFO and then the
  // cell buffer. During the drain only short stalls are used, so the drain
  // time of the case stays enough.
  int match_burst = 0;
  bit match_stalling = 0;
  int rq_burst = 0;
  bit rq_stalling = 0;
  bit rq_hold = 0;
  bit rq_blocked = 0;

  function automatic int burst_length(bit stalling, bit allow_long);
    if (stalling && allow_long && $urandom_range(7, 0) == 0)
      return $urandom_range(1500, 300);
    return stalling ? $urandom_range(96, 1) : $urandom_range(160, 1);
  endfunction

  // Core side monitor
  bit core_rst_previous = 1'b1;
  int release_edges = 0;
  int reset_edges = 0;
  int resets_with_request = 0;
  bit rq_pending_previous = 0;
  logic [52:0] rq_previous;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;

    if (match_valid === 1'b1 || rq_valid === 1'b1 || in_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;

    // Reset behaviour
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    if (reset_edges >= 2 && in_ready !== 1'b0)
      fail($sformatf("in_ready high in cycle %0d of a core reset", reset_edges));

    // rq_valid in a core reset
    // A request still offered in the first reset cycle must be gone from the
    // second, whatever rq_ready does.
    if (reset_edges == 1 && rq_valid === 1'b1)
      resets_with_request++;
    if (reset_edges >= 2 && rq_valid !== 1'b0)
      fail($sformatf("rq_valid high in cycle %0d of a core reset", reset_edges));

    if (core_rst_n)
      release_edges = core_rst_previous ? release_edges + 1 : 1;
    if (core_rst_n && release_edges < SWEEP_CYCLES && in_ready !== 1'b0)
      fail($sformatf("in_ready high %0d cycles after a core reset, inside the clearing sweep", release_edges));

    // Rescan queue
    if (core_checking && core_rst_n) begin
      if ($isunknown(in_ready) || $isunknown(rq_valid))
        fail("in_ready or rq_valid unknown after reset");
      if (rq_valid && $isunknown({rq_flow, rq_seq, rq_state, rq_reason}))
        fail("rescan request fields unknown while rq_valid is high");
      if (rq_valid && rq_quiet_window && core_rst_previous)
        fail($sformatf("rescan request %s offered after a core reset before any new cell",
                       decode_rescan({rq_flow, rq_seq, rq_state, rq_reason, 11'b0})));
      if (rq_pending_previous && core_rst_previous
          && (!rq_valid || {rq_flow, rq_seq, rq_state, rq_reason} != rq_previous))
        fail($sformatf("rescan request %s withdrawn or changed before rq_ready",
                       decode_rescan({rq_previous, 11'b0})));
      if (rq_valid && rq_ready)
        take_rescan({rq_flow, rq_seq, rq_state, rq_reason, 11'b0});
    end
    rq_pending_previous = core_rst_n && rq_valid === 1'b1 && !rq_ready;
    rq_previous = {rq_flow, rq_seq, rq_state, rq_reason};
    core_rst_previous = core_rst_n;

    if (rq_stalls) begin
      if (rq_burst == 0) begin
        rq_stalling = !rq_stalling;
        rq_burst = burst_length(rq_stalling, !stream_done);
      end
      rq_burst--;
      rq_ready <= !rq_hold && !rq_blocked && !rq_stalling && ($urandom_range(3, 0) != 0);
    end else begin
      rq_ready <= !rq_hold && !rq_blocked;
    end
  end

  // Event side monitor
  bit ev_rst_previous = 1'b1;
  bit match_pending_previous = 0;
  logic [71:0] match_previous;

  always @(posedge ev_clk) begin
    if (ev_checking) begin
      if (!ev_rst_n) begin
        if (match_valid !== 1'b0)
          fail("match_valid high while ev_rst_n is low");
      end else begin
        if ($isunknown(match_valid))
          fail("match_valid unknown after reset");
        if (match_valid && $isunknown(match_data))
          fail("match_data unknown while match_valid is high");
        if (match_valid && match_quiet_window)
          fail($sformatf("record %s offered after a core reset ended and before any new cell",
                         decode(match_data)));
        if (match_pending_previous && ev_rst_previous && !core_reset_window
            && (!match_valid || match_data != match_previous))
          fail($sformatf("record %s withdrawn or changed before match_ready", decode(match_previous)));
        if (match_valid && match_ready)
          take_record(match_data);
      end
    end
    match_pending_previous = ev_rst_n && match_valid === 1'b1 && !match_ready;
    match_previous = match_data;
    ev_rst_previous = ev_rst_n;

    if (match_stalls) begin
      if (match_burst == 0) begin
        match_stalling = !match_stalling;
        match_burst = burst_length(match_stalling, !stream_done);
      end
      match_burst--;
      match_ready <= match_stalling ? 1'b0 : ($urandom_range(3, 0) != 0);
    end
  end

  // Driver
  // Inputs change 50 ps after the clock edge. Verilator resumes a process
  // waiting on an edge before the design's always blocks run, so an input
  // driven at the edge itself could be taken in that same edge.
  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_idle();
    logic [127:0] junk;
    junk = random_beat();
    in_valid <= #(DRIVE_DELAY) 1'b0;
    in_sop <= #(DRIVE_DELAY) junk[119];
    in_eop <= #(DRIVE_DELAY) junk[118];
    in_cfg <= #(DRIVE_DELAY) junk[117];
    in_flow <= #(DRIVE_DELAY) junk[116:107];
    in_seq <= #(DRIVE_DELAY) junk[106:75];
    in_len <= #(DRIVE_DELAY) junk[74:68];
    in_data <= #(DRIVE_DELAY) junk[63:0];
  endtask

  task automatic drive_beat(logic [127:0] word);
    in_valid <= #(DRIVE_DELAY) 1'b1;
    in_sop <= #(DRIVE_DELAY) word[119];
    in_eop <= #(DRIVE_DELAY) word[118];
    in_cfg <= #(DRIVE_DELAY) word[117];
    in_flow <= #(DRIVE_DELAY) word[116:107];
    in_seq <= #(DRIVE_DELAY) word[106:75];
    in_len <= #(DRIVE_DELAY) word[74:68];
    in_data <= #(DRIVE_DELAY) word[63:0];
  endtask

  task automatic note_accepted(int line);
    accept_cycle[line] = core_cycle;
    rq_quiet_window = 1'b0;
    match_quiet_window = 1'b0;
    core_reset_window = 1'b0;
  endtask

  task automatic send_beat(int line);
    int waited;
    repeat (int'(stim[line][127:120])) begin
      drive_idle();
      @(posedge core_clk);
    end
    offer_quiet[line] = quiet_cycles;
    drive_beat(stim[line]);
    waited = 0;
    do begin
      @(posedge core_clk);
      if (waited == 0)
        offer_cycle[line] = core_cycle;
      if (core_rst_n && in_ready !== 1'b1)
        input_stall_cycles++;
      waited++;
      if (waited > READY_STALL_LIMIT)
        fail($sformatf("in_ready low for %0d cycles with stimulus line %0d offered (%s)", READY_STALL_LIMIT, line,
                       describe_pending()));
    end while (!(in_ready === 1'b1 && core_rst_n));
    note_accepted(line);
    drive_idle();
  endtask

  // The first reset cycle gets a parameter read. in_ready may still be high in
  // that cycle, and the block must not take the beat, so its response must
  // never appear.
  task automatic core_reset(int length);
    logic [127:0] probe;
    probe = '0;
    probe[119:117] = 3'b111;
    probe[74:68] = 7'd8;
    probe[15:0] = 16'hd707;
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    drive_beat(probe);
    core_reset_window = 1'b1;
    @(posedge core_clk);
    drive_idle();
    rq_quiet_window = 1'b1;
    repeat (length - 1) @(posedge core_clk);
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    match_quiet_window = 1'b1;
  endtask

  task automatic event_reset(int length, int offset);
    repeat (offset + 1) @(posedge ev_clk);
    ev_rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (length) @(posedge ev_clk);
    ev_rst_n <= #(DRIVE_DELAY) 1'b1;
  endtask

  // The request that the case makes just ahead of the reset is kept waiting,
  // so that it is still offered when the reset starts.
  task automatic hold_rescan();
    int waited;
    rq_hold = 1'b1;
    waited = 0;
    while (rq_valid !== 1'b1) begin
      @(posedge core_clk);
      waited++;
      if (waited > QUIET_CYCLES)
        fail("no rescan request offered to hold across the core reset");
    end
    @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    while (quiet_cycles < QUIET_CYCLES)
      @(posedge core_clk);
  endtask

  task automatic control_step(int line);
    logic [127:0] word;
    int length;
    int offset;
    int core_delay;
    word = stim[line];
    if (trace)
      $display("%0d: control line %0d, kind %0d", core_cycle, line, word[123:120]);
    length = (word[31:0] == 0) ? MIN_RESET_CYCLES : int'(word[31:0]);
    offset = int'(word[119:112]);
    core_delay = int'(word[111:104]);
    if (word[103] && word[123:120] inside {4'd1, 4'd3})
      hold_rescan();
    case (word[123:120])
      4'd1: core_reset(length);
      4'd2: begin
        event_reset(length, 0);
        @(posedge core_clk);
      end
      4'd3: begin
        fork
          begin
            repeat (core_delay) @(posedge core_clk);
            core_reset(length);
          end
          event_reset(length, offset);
        join
        @(posedge core_clk);
      end
      4'd4: wait_quiet();
      4'd5: rq_blocked = 1'b1;
      4'd6: rq_blocked = 1'b0;
      default: fail($sformatf("stimulus line %0d: unknown control step %0d", line, word[123:120]));
    endcase
    rq_hold = 1'b0;
  endtask

  // End of run
  task automatic check_complete();
    int i;
    for (i = 0; i < expect_lines; i++)
      if (expected_status[i] == PENDING && !may_be_lost[i])
        fail($sformatf("%0d expected records missing, the first is record %0d %s",
                       records_pending, i, decode(expected_record[i])));
    for (i = 0; i < rescan_lines; i++)
      if (rescan_status[i] == PENDING && !rescan_may_be_lost[i])
        fail($sformatf("%0d expected rescan requests missing, the first is request %0d %s",
                       rescans_pending, i, decode_rescan(rescan_expected[i])));
  endtask

  // Crossing allowance
  // Records are timed by the core cycle count at the ev_clk edge that takes
  // them. After the FIFO write, the two-flop synchronizer adds a wait of up
  // to one ev_clk period that depends on the clocks' phase, and the count
  // then moves in whole core cycles. The count of any one record can
  // therefore vary by ceil(Tev / Tcore) cycles (2 at 1.428 and 1.149 ns), and
  // so can the spacing of two records.
  function automatic int crossing_allowance();
    if (ev_locked)
      return 0;
    return int'($ceil(EV_PERIOD_NS / core_period_ns));
  endfunction

  task automatic check_pairs();
    int k;
    int checked;
    longint worst;
    longint limit;
    limit = 64 + HANDOFF_CYCLES - 1 + crossing_allowance();
    checked = 0;
    worst = 0;
    for (k = 0; k < pair_count; k++) begin
      longint gap;
      int first;
      int second;
      first = pair_first_record[k];
      second = pair_second_record[k];
      if (accept_cycle[pair_second_eop[k]] - accept_cycle[pair_first_eop[k]] != 8 + pair_between[k])
        continue;
      if (expected_status[first] != ARRIVED || expected_status[second] != ARRIVED)
        continue;
      gap = arrival_cycle[second] - arrival_cycle[first];
      checked++;
      if (gap > worst)
        worst = gap;
      if (gap > limit)
        fail($sformatf("cells of flow %0d back to back at the input left %0d core cycles apart (limit %0d): %s then %s",
                       expected_record[first][69:60], gap, limit, decode(expected_record[first]),
                       decode(expected_record[second])));
    end
    $display("back-to-back pairs checked: %0d, widest spacing %0d core cycles (limit %0d)", checked, worst, limit);
  endtask

  // Timed cells
  // The case names lone cells, pairs of in-order cells of one flow and
  // bursts by the stimulus lines of their first beats. Each named cell must
  // have exactly one match record. The two records of a pair must lie at the
  // same distance from the ends of their cells, so that the limit holds
  // whether a record leaves at its match or after its cell's last lookup.
  typedef struct {
    int flow;
    logic [31:0] seq;
    int length;
    int beats;
    int record;
    int offset;
  } timed_cell_t;

  task automatic timed_cell(int line, output timed_cell_t item);
    logic [127:0] head;
    head = stim[line];
    if (line >= stim_lines || head[127:124] == 4'he || !head[119] || head[117])
      fail($sformatf("timing mark names stimulus line %0d, which is not the first beat of a payload cell", line));
    item.flow = int'(head[116:107]);
    item.seq = head[106:75];
    item.length = int'(head[74:68]);
    item.beats = (item.length + 7) / 8;
    item.record = -1;
    for (int i = 0; i < expect_lines; i++)
      if (expected_record[i][71:70] == 2'd0 && int'(expected_record[i][69:60]) == item.flow
          && expected_record[i][59:28] - item.seq < 32'(item.length))
        item.record = (item.record < 0 && !may_be_lost[i]) ? i : expect_lines;
    if (item.record < 0 || item.record == expect_lines || expected_status[item.record] != ARRIVED)
      fail($sformatf("timed cell at line %0d (flow %0d seq %0d) has no single match record that arrived",
                     line, item.flow, item.seq));
    item.offset = int'(expected_record[item.record][59:28] - item.seq);
  endtask

  function automatic int next_beat_line(int line);
    int next;
    for (next = line; next < stim_lines; next++)
      if (stim[next][127:124] != 4'he)
        return next;
    return -1;
  endfunction

  task automatic check_timed();
    longint lone_latency [1:64];
    int lone_count;
    int pairs;
    int misses;
    int allowance;
    int bursts;
    int burst_misses;
    string worst_miss;
    string worst_short;
    string burst_miss;
    longint worst_excess;
    int length_pairs [1:64];
    longint tightest_gap [1:64];
    longint tightest_limit [1:64];
    int steady_pairs [1:64];
    int steady_taken [1:64];
    int steady_chains [1:64];
    int chain_end [1:64];
    longint steady_sum [1:64];
    longint steady_widest [1:64];
    int mean_misses;
    string mean_miss;
    int held_pairs;
    string held_pair;
    int probed_pairs;
    int lookup_misses;
    int write_misses;
    string lookup_miss;
    string write_miss;

    allowance = crossing_allowance();
    probed_pairs = 0;
    lookup_misses = 0;
    write_misses = 0;
    foreach (lone_latency[length]) begin
      lone_latency[length] = -1;
      length_pairs[length] = 0;
      tightest_gap[length] = 0;
      tightest_limit[length] = 0;
      steady_pairs[length] = 0;
      steady_taken[length] = 0;
      steady_chains[length] = 0;
      chain_end[length] = -1;
      steady_sum[length] = 0;
      steady_widest[length] = 0;
    end

    // Lone cells
    // A lone cell is offered to an idle block and nothing follows it until
    // its record has left. Its latency, from the offer of its first beat to
    // its record, is this design's own and serves only as the bound for a
    // successor that comes too late for the handoff.
    lone_count = 0;
    for (int k = 0; k < mark_count; k++) begin
      logic [63:0] mark;
      timed_cell_t item;
      int line;
      int next;
      longint latency;
      mark = cfg_word[2 + k];
      if (mark[63:60] != 4'd2)
        continue;
      line = int'(mark[59:40]);
      timed_cell(line, item);
      next = next_beat_line(line + item.beats);
      if (offer_quiet[line] < LONE_QUIET || accept_cycle[line + item.beats - 1] - offer_cycle[line] != item.beats - 1
          || (next >= 0 && offer_cycle[next] <= arrival_cycle[item.record]))
        fail($sformatf("lone cell at line %0d is not alone: %0d quiet cycles before it, beats taken from %0d to %0d, record at %0d",
                       line, offer_quiet[line], offer_cycle[line], accept_cycle[line + item.beats - 1],
                       arrival_cycle[item.record]));
      latency = arrival_cycle[item.record] - offer_cycle[line];
      if (lone_latency[item.length] < 0 || latency < lone_latency[item.length])
        lone_latency[item.length] = latency;
      $display("lone cell of %0d bytes at line %0d: record %0d core cycles after its first beat was offered",
               item.length, line, latency);
      lone_count++;
    end

    // Pairs
    // The successor's record may leave at most L + 3 cycles after its
    // predecessor's. A successor offered so late that it cannot meet that
    // may instead leave as soon as a lone cell of its length would.
    pairs = 0;
    misses = 0;
    worst_excess = 0;
    held_pairs = 0;
    for (int k = 0; k < mark_count; k++) begin
      logic [63:0] mark;
      timed_cell_t first;
      timed_cell_t second;
      int first_line;
      int second_line;
      longint gap;
      longint limit;
      longint ready_limit;
      bit late;
      bit by_handoff;
      string rule;
      mark = cfg_word[2 + k];
      if (mark[63:60] != 4'd1)
        continue;
      first_line = int'(mark[59:40]);
      second_line = int'(mark[39:20]);
      timed_cell(first_line, first);
      timed_cell(second_line, second);
      if (first.flow != second.flow || first.seq + 32'(first.length) != second.seq)
        fail($sformatf("timed pair at lines %0d and %0d is not two in-order cells of one flow", first_line, second_line));
      if (first.length - first.offset != second.length - second.offset)
        fail($sformatf("timed pair at lines %0d and %0d: the records lie %0d and %0d bytes before the ends of their cells",
                       first_line, second_line, first.length - first.offset - 1, second.length - second.offset - 1));
      late = stim[second_line][127:120] != 0 || offer_cycle[second_line] != accept_cycle[first_line + first.beats - 1] + 1;

      // A pair marked so must reach the block back to back, or the case
      // does not set up what it times.
      if (mark[0] && (late || accept_cycle[second_line] != offer_cycle[second_line])) begin
        held_pairs++;
        held_pair = $sformatf("line %0d taken at +%0d", second_line,
                              accept_cycle[second_line] - accept_cycle[first_line + first.beats - 1]);
        $display("pair not taken back to back: %s", held_pair);
      end
      if (late && lone_latency[second.length] < 0)
        fail($sformatf("timed pair at lines %0d and %0d: successor offered late and no lone cell of %0d bytes measured",
                       first_line, second_line, second.length));
      limit = arrival_cycle[first.record] + second.length + HANDOFF_CYCLES - 1;
      ready_limit = offer_cycle[second_line] + lone_latency[second.length];
      if (lone_latency[second.length] >= 0 && ready_limit > limit)
        limit = ready_limit;
      by_handoff = limit == arrival_cycle[first.record] + second.length + HANDOFF_CYCLES - 1;
      if (by_handoff)
        rule = "handoff";
      else
        rule = "lone-cell latency";
      limit += allowance;
      gap = arrival_cycle[second.record] - arrival_cycle[first.record];
      if (length_pairs[second.length] == 0
          || gap - (limit - arrival_cycle[first.record]) > tightest_gap[second.length] - tightest_limit[second.length]) begin
        tightest_gap[second.length] = gap;
        tightest_limit[second.length] = limit - arrival_cycle[first.record];
      end
      length_pairs[second.length]++;
      pairs++;
      if (by_handoff && !late) begin
        if (first_line != chain_end[second.length])
          steady_chains[second.length]++;
        chain_end[second.length] = second_line;
        steady_pairs[second.length]++;
        steady_sum[second.length] += gap;
        if (gap > steady_widest[second.length])
          steady_widest[second.length] = gap;
        if (accept_cycle[second_line] == offer_cycle[second_line])
          steady_taken[second.length]++;
      end
      if (trace)
        $display("timed pair at line %0d: %0d bytes after %0d, offered at +%0d, taken at +%0d, %0d cycles apart, limit %0d by the %s",
                 second_line, second.length, first.length,
                 offer_cycle[second_line] - accept_cycle[first_line + first.beats - 1],
                 accept_cycle[second_line] - accept_cycle[first_line + first.beats - 1], gap,
                 limit - arrival_cycle[first.record], rule);
`ifdef SPT_PROBES
      // handoff at the lookups and the match FIFO
      if (!late && accept_cycle[second_line] == offer_cycle[second_line]) begin
        bit [41:0] last_key;
        bit [41:0] first_key;
        bit [41:0] first_record_key;
        bit [41:0] second_record_key;
        longint lookup_gap;
        longint write_gap;
        last_key = {10'(first.flow), first.seq + 32'(first.length) - 32'd1};
        first_key = {10'(second.flow), second.seq};
        first_record_key = expected_record[first.record][69:28];
        second_record_key = expected_record[second.record][69:28];
        if (!probe_last_lookup.exists(last_key) || !probe_first_lookup.exists(first_key)
            || !probe_fifo_write.exists(first_record_key) || !probe_fifo_write.exists(second_record_key))
          fail($sformatf("timed pair at lines %0d and %0d: the probes saw no last lookup, first lookup or FIFO write of its cells",
                         first_line, second_line));
        lookup_gap = probe_first_lookup[first_key] - probe_last_lookup[last_key];
        write_gap = probe_fifo_write[second_record_key] - probe_fifo_write[first_record_key];
        probed_pairs++;
        if (trace)
          $display("timed pair at line %0d: first lookup %0d cycles after the last one before it, FIFO writes %0d cycles apart",
                   second_line, lookup_gap, write_gap);
        if (lookup_gap > HANDOFF_CYCLES) begin
          lookup_misses++;
          lookup_miss = $sformatf("flow %0d, %0d-byte cell at seq %0d (line %0d) after a %0d-byte cell: first lookup %0d cycles after the last one before it, limit %0d",
                                  first.flow, second.length, second.seq, second_line, first.length, lookup_gap,
                                  HANDOFF_CYCLES);
          $display("lookup handoff miss: %s", lookup_miss);
        end
        if (write_gap > second.length + HANDOFF_CYCLES - 1) begin
          write_misses++;
          write_miss = $sformatf("flow %0d, %0d-byte cell at seq %0d (line %0d) after a %0d-byte cell: records written to the match FIFO %0d core cycles apart, limit %0d",
                                 first.flow, second.length, second.seq, second_line, first.length, write_gap,
                                 second.length + HANDOFF_CYCLES - 1);
          $display("FIFO write handoff miss: %s", write_miss);
        end
      end
`endif
      if (arrival_cycle[second.record] > limit) begin
        string text;
        text = $sformatf("flow %0d, %0d-byte cell at seq %0d (line %0d) offered at +%0d and its first beat taken at +%0d cycles from the last beat of the %0d-byte cell before it: records %0d core cycles apart, limit %0d by the %s",
                         first.flow, second.length, second.seq, second_line,
                         offer_cycle[second_line] - accept_cycle[first_line + first.beats - 1],
                         accept_cycle[second_line] - accept_cycle[first_line + first.beats - 1], first.length,
                         gap, limit - arrival_cycle[first.record], rule);
        misses++;
        $display("handoff miss: %s", text);
        if (arrival_cycle[second.record] - limit > worst_excess) begin
          worst_excess = arrival_cycle[second.record] - limit;
          worst_miss = text;
          worst_short = $sformatf("widest: flow %0d, %0d-byte cell at line %0d, %0d cycles against %0d", first.flow,
                                  second.length, second_line, gap, limit - arrival_cycle[first.record]);
        end
      end
    end
    for (int length = 1; length <= 64; length++)
      if (length_pairs[length] > 0)
        $display("%0d timed pairs with %0d-byte successors, the tightest %0d core cycles apart against its limit of %0d",
                 length_pairs[length], length, tightest_gap[length], tightest_limit[length]);

    // Mean spacing
    // Successors offered right behind their predecessors must also keep
    // L + 3 on average. A record's count carries a crossing delay that
    // varies by at most the allowance, so one pair's spacing is off by up
    // to the allowance either way. In a chain of pairs, where each
    // successor is the next pair's predecessor, those errors cancel but for
    // the chain's first and last record. The sum over a length's pairs is
    // therefore off by at most the allowance once per chain, and its mean
    // by allowance x chains / pairs (2 x 8 / 24 for eight rounds of four
    // cells).
    mean_misses = 0;
    for (int length = 1; length <= 64; length++) begin
      real mean;
      real mean_limit;
      if (steady_pairs[length] == 0)
        continue;
      mean = real'(steady_sum[length]) / steady_pairs[length];
      mean_limit = length + HANDOFF_CYCLES - 1 + real'(allowance * steady_chains[length]) / steady_pairs[length];
      $display("%0d back-to-back pairs with %0d-byte successors in %0d chains, %0d taken as offered: mean %0.2f core cycles apart against %0.2f, widest %0d",
               steady_pairs[length], length, steady_chains[length], steady_taken[length], mean, mean_limit,
               steady_widest[length]);
      if (mean > mean_limit) begin
        mean_misses++;
        mean_miss = $sformatf("%0d-byte successors, %0.2f core cycles against %0.2f", length, mean, mean_limit);
        $display("mean spacing miss: %s", mean_miss);
      end
    end

    // Bursts
    // The other flows' first beat is timed from when it would have been
    // offered had every beat before it been taken at once, so that holding
    // in_ready low for the burst does not hide their wait.
    bursts = 0;
    burst_misses = 0;
    for (int k = 0; k < mark_count; k++) begin
      logic [63:0] mark;
      int first_line;
      int others_line;
      int end_line;
      longint start;
      longint others_start;
      longint others_taken;
      longint others_done;
      longint burst_done;
      int others_beats;
      mark = cfg_word[2 + k];
      if (mark[63:60] != 4'd3)
        continue;
      first_line = int'(mark[59:40]);
      others_line = int'(mark[39:20]);
      end_line = int'(mark[19:0]);
      start = offer_cycle[first_line];
      others_start = start;
      for (int line = first_line + 1; line <= others_line; line++)
        others_start += 1 + longint'(stim[line][127:120]);
      others_taken = 0;
      others_done = 0;
      burst_done = 0;
      others_beats = 0;
      for (int line = first_line; line < end_line; line++) begin
        timed_cell_t item;
        if (line >= others_line) begin
          others_beats++;
          if (accept_cycle[line] > others_taken)
            others_taken = accept_cycle[line];
        end
        if (!stim[line][119])
          continue;
        timed_cell(line, item);
        if (line < others_line && arrival_cycle[item.record] > burst_done)
          burst_done = arrival_cycle[item.record];
        if (line >= others_line && arrival_cycle[item.record] > others_done)
          others_done = arrival_cycle[item.record];
      end
      $display("burst at line %0d: %0d beats taken in %0d cycles, the burst's last record %0d cycles after its first beat",
               first_line, end_line - first_line, others_taken - start + 1, burst_done - start);
      $display("  other flows: %0d beats taken by their cycle %0d, their last record at their cycle %0d (limit %0d)",
               others_beats, others_taken - others_start + 1, others_done - others_start, BURST_WAIT_LIMIT);
      if (others_done - others_start >= BURST_WAIT_LIMIT) begin
        burst_misses++;
        burst_miss = $sformatf("line %0d, %0d cycles against %0d", first_line, others_done - others_start,
                               BURST_WAIT_LIMIT);
        $display("burst miss: other flows behind the burst at %s", burst_miss);
      end
      bursts++;
    end

    $display("timed cells: %0d lone, %0d pairs with %0d misses, %0d lengths with a mean miss, %0d bursts with %0d misses, crossing allowance %0d core cycles",
             lone_count, pairs, misses, mean_misses, bursts, burst_misses, allowance);
    if (misses > 0)
      $display("widest handoff miss: %s", worst_miss);
`ifdef SPT_PROBES
    $display("probed pairs: %0d timed pairs taken back to back, %0d with a late first lookup, %0d with FIFO writes too far apart",
             probed_pairs, lookup_misses, write_misses);
`endif
    if (held_pairs > 0)
      fail($sformatf("%0d timed pairs that must be taken back to back were not (last: %s)", held_pairs, held_pair));
`ifdef SPT_PROBES
    if (lookup_misses > 0 || write_misses > 0)
      fail($sformatf("%0d of %0d probed pairs with a late first lookup%s, %0d with FIFO writes too far apart%s",
                     lookup_misses, probed_pairs, lookup_misses > 0 ? {" (last: ", lookup_miss, ")"} : "",
                     write_misses, write_misses > 0 ? {" (last: ", write_miss, ")"} : ""));
`endif
    if (misses > 0 || mean_misses > 0 || burst_misses > 0)
      fail($sformatf("%0d of %0d timed pairs late%s, %0d lengths late on average%s, %0d of %0d bursts held up other flows%s",
                     misses, pairs, misses > 0 ? {" (", worst_short, ")"} : "",
                     mean_misses, mean_misses > 0 ? {" (last: ", mean_miss, ")"} : "",
                     burst_misses, bursts, burst_misses > 0 ? {" (", burst_miss, ")"} : ""));
  endtask

  // Full-rate stretch
  // The case may name a stretch of stimulus lines, from the first beat of
  // one cell to the first beat of the cell after the stretch, of in-order
  // cells of 32 bytes or more of different flows. Such cells must be taken
  // at the full rate of one beat a cycle.
  task automatic check_stretch();
    int first;
    int last;
    int line;
    longint bytes;
    longint cycles;
    int rate;
    first = int'(cfg_word[1][31:0]);
    last = int'(cfg_word[1][63:32]);
    bytes = 0;
    for (line = first; line < last; line++)
      if (stim[line][127:124] != 4'he && stim[line][119])
        bytes += longint'(stim[line][74:68]);
    cycles = accept_cycle[last] - accept_cycle[first];
    rate = int'(bytes * 1000 / cycles);
    $display("full-rate stretch: %0d bytes in %0d core cycles, %0d bytes per kilocycle (at least %0d)", bytes, cycles,
             rate, STRETCH_GOAL);
    if (rate < STRETCH_GOAL)
      fail($sformatf("stretch of cells from line %0d to %0d taken at %0d bytes per kilocycle, below %0d", first, last,
                     rate, STRETCH_GOAL));
  endtask

  task automatic report_figure();
    int figure;
    if (window_start < 0)
      fail($sformatf("workload gave only %0d match records, too few for the warm-up of %0d", matches_seen,
                     WARMUP_RECORDS));
    if (core_cycle <= window_start + WINDOW_CYCLES || after_window_records == 0)
      fail("workload traffic ended inside the measurement window");
    figure = int'(longint'(window_records) * 64 * 1000 / WINDOW_CYCLES);
    $display("window: %0d match records in %0d core cycles from core cycle %0d", window_records, WINDOW_CYCLES,
             window_start);
    $display("FIGURE window_start_ns %0d", window_start_ns);
    $display("FIGURE window_end_ns %0d", window_start_ns + longint'(WINDOW_CYCLES * core_period_ns));
    $display("FIGURE inorder_bytes_per_kcycle %0d", figure);
    if (figure < FIGURE_GOAL)
      fail($sformatf("in-order throughput %0d bytes per kilocycle, below %0d", figure, FIGURE_GOAL));
  endtask

  // Watchdog
  longint watchdog_limit;

  task automatic arm_watchdog();
    watchdog_limit = core_cycle + 40000 + 2 * (longint'(beat_count) + idle_total) + longint'(drain_cycles)
                     + 3000 * longint'(control_count);
    if (match_stalls || rq_stalls)
      watchdog_limit += 10 * longint'(beat_count);
  endtask

  initial begin
    wait (started);
    while (core_cycle < watchdog_limit)
      @(posedge core_clk);
    fail($sformatf("watchdog: case not finished by core cycle %0d (%s)", watchdog_limit, describe_pending()));
  end

  // Main sequence
  initial begin
    int line;
    int waited;

    split_cases();
    foreach (case_names[number]) begin
      load_case(case_names[number]);
      arm_watchdog();
      pair_check_on = !match_stalls && !rq_stalls && reset_count == 0;

      if (number == 0) begin
        started = 1'b1;

        // Initial reset of both sides
        fork
          begin
            repeat (INITIAL_RESET_CYCLES) @(posedge core_clk);
            core_rst_n <= #(DRIVE_DELAY) 1'b1;
            match_quiet_window = 1'b1;
            rq_quiet_window = 1'b1;
            @(posedge core_clk);
            core_checking = 1'b1;
          end
          begin
            repeat (INITIAL_RESET_CYCLES) @(posedge ev_clk);
            ev_checking = 1'b1;
            ev_rst_n <= #(DRIVE_DELAY) 1'b1;
          end
        join
        @(posedge core_clk);
      end else begin
        // Fresh counts, then both resets as a case's own double reset
        matches_seen = 0;
        responses_seen = 0;
        rescans_seen = 0;
        may_be_lost_seen = 0;
        input_stall_cycles = 0;
        resets_with_request = 0;
        window_start = -1;
        window_records = 0;
        after_window_records = 0;
        stream_done = 1'b0;
        rq_hold = 1'b0;
        rq_blocked = 1'b0;
        fork
          core_reset(INITIAL_RESET_CYCLES);
          event_reset(INITIAL_RESET_CYCLES, 0);
        join
        @(posedge core_clk);
      end

      // Stream
      for (line = 0; line < stim_lines; line++) begin
        if (stim[line][127:124] == 4'he)
          control_step(line);
        else
          send_beat(line);
      end
      stream_done = 1'b1;

      // Drain
      waited = 0;
      while (waited < drain_cycles
             && !(records_pending == 0 && rescans_pending == 0 && quiet_cycles >= SETTLE_CYCLES)) begin
        @(posedge core_clk);
        waited++;
      end

      check_complete();
      if (mark_count > 0 && !pair_check_on)
        fail("the case times cells, which needs match_ready and rq_ready high and no reset");
      if (pair_check_on)
        check_pairs();
      if (mark_count > 0)
        check_timed();
      if (pair_check_on && cfg_word[1] != 0)
        check_stretch();
      if (test_name == "workload")
        report_figure();
      $display("case %s done: records %0d, responses %0d, rescans %0d, may-be-lost records seen %0d, in_ready low under a beat %0d cycles",
               test_name, matches_seen, responses_seen, rescans_seen, may_be_lost_seen, input_stall_cycles);
      $display("core resets entered with a rescan request offered: %0d", resets_with_request);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
