module bsc_top_tb;

  localparam int RECORD_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 65536;
  localparam int ITEM_DEPTH = 512;
  localparam int SLICE_DEPTH = 8192;
  localparam int FAIL_LIMIT = 20;
  localparam int RESET_CYCLES = 8;
  localparam int LANE_IDLE_EDGE = 2;
  localparam int EGRESS_IDLE_EDGE = 7;
  localparam int LANE_READY_EDGE = 2;
  localparam int EGRESS_RISE_EDGE = 6;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int DRAIN_CYCLES = 300;
  localparam int GROUP_CYCLES = 768;
  localparam int LONG_STALL = 3500;
  localparam int EARLY_END_HOLD = 16;

  logic         clk;
  logic         rst_n;
  logic [511:0] lane_data;
  logic [7:0]   lane_valid;
  logic [7:0]   lane_ready;
  logic [7:0]   lane_last;
  logic [7:0]   lane_control;
  logic [7:0]   lane_symbol_start;
  logic [127:0] egress_data;
  logic         egress_valid;
  logic         egress_ready;
  logic [2:0]   egress_slice;
  logic         egress_first;
  logic         egress_last;
  logic [1:0]   egress_keep;
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  bsc_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_data         (lane_data),
    .lane_valid        (lane_valid),
    .lane_ready        (lane_ready),
    .lane_last         (lane_last),
    .lane_control      (lane_control),
    .lane_symbol_start (lane_symbol_start),
    .egress_data       (egress_data),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_slice      (egress_slice),
    .egress_first      (egress_first),
    .egress_last       (egress_last),
    .egress_keep       (egress_keep),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // stimulus expansion

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [15:0] shifted(input logic [15:0] value, input int amount);
    logic signed [15:0] signed_value;
    signed_value = value;
    return signed_value >>> amount;
  endfunction

  function automatic logic [63:0] sample_word(input logic [31:0] first, input logic [31:0] second,
                                              input logic [31:0] re_value, input int w,
                                              input logic [31:0] group_seed, input int pattern);
    logic [63:0] word;
    logic [31:0] r;
    logic [15:0] i_value;
    logic [15:0] q_value;
    int beam;
    int amount;
    for (int half = 0; half < 2; half++) begin
      beam = 2 * w + half;
      r = (half == 0) ? first : second;
      case (pattern)
        0: begin
          amount = (beam * 5 + int'(group_seed[7:0])) % 13;
          i_value = shifted(r[15:0], amount);
          q_value = shifted(r[31:16], amount);
        end
        1: begin
          i_value = 16'h0000;
          q_value = 16'h0000;
        end
        2: begin
          i_value = 16'h8000;
          q_value = 16'h8000;
        end
        3: begin
          i_value = re_value[15:0];
          q_value = re_value[31:16];
        end
        4: begin
          i_value = (beam % 2 == 0) ? 16'h8000 : 16'h7fff;
          q_value = i_value;
        end
        default: begin
          i_value = {1'b0, 6'(beam), r[8:0]};
          q_value = {1'b0, 6'(beam), r[24:16]};
        end
      endcase
      word[32 * half +: 32] = {q_value, i_value};
    end
    return word;
  endfunction

  function automatic int draw(inout logic [31:0] state, input int low, input int high);
    state = xorshift(state);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // test plan

  typedef enum int {
    READY_HIGH,
    READY_LIGHT,
    READY_RANDOM,
    READY_HEAVY
  } ready_mode_t;

  typedef enum int {
    GAPS_NONE,
    GAPS_EVERY_LANE,
    GAPS_LANE_0
  } gap_mode_t;

  string test_name;
  string case_name;
  int seed;
  ready_mode_t egress_mode;
  gap_mode_t gap_mode;
  int cycle_limit;
  int failures;
  int first_failure;
  bit finished;

  logic [127:0] records [RECORD_DEPTH];
  logic [71:0] expected [EXPECT_DEPTH];

  int item_list [2][8][ITEM_DEPTH];
  int item_count [2][8];
  int expect_list [2][8][SLICE_DEPTH];
  int expect_count [2][8];
  int expect_position [2][8];
  int sections_seen [2][8];
  bit section_open [8];

  int cycle;
  int reset_edge;
  int mid_reset_edge;
  int monitor_from;
  int phase;
  int final_phase;
  int expect_phase;
  bit lanes_running;
  int lane_offset [8];
  int junk_words [8];
  int last_progress;
  int complete_edge;
  int run_start;

  bit lane_offering [8];
  int lane_item [8];
  int lane_word [8];
  int lane_gap [8];
  int lane_junk [8];
  int lane_deadline [8];
  int lane_samples [8];
  int lane_groups [8];
  logic [31:0] lane_state [8];
  logic [31:0] lane_re_value [8];
  logic [31:0] pending_state [8];
  logic [31:0] pending_re_value [8];
  logic [31:0] lane_random [8];
  int lane_group_edge [8];
  logic [1:0] lane_short_groups [8];
  int group_cycles;
  int short_group_cycles;
  int group_cycles_lane;
  int group_cycles_item;

  logic [31:0] plan_random;
  logic [31:0] egress_random;
  int egress_stretch;
  bit egress_stretch_low;
  int egress_long_edge;
  int egress_hold_edge;
  int egress_hold_end;

  bit follow_lane_0;
  int late_lane;
  int stall_word;
  int stall_check_edge;
  bit stall_done;
  int symbol_item [8];
  int symbol_words [8];

  bit early_end [8];
  bit early_end_done [8];
  int early_end_item [8];
  int early_end_section [8];
  int early_end_word [8];
  int early_end_length [8];
  int early_end_held [8];
  int early_end_count [8];
  int early_end_deadline [8];
  logic [63:0] early_end_header [8];

  bit held_valid;
  logic [127:0] held_data;
  logic [2:0] held_slice;
  logic [3:0] held_flags;

  task automatic fail(input string text);
    $display("error cycle %0d: %s", cycle, text);
    failures++;
    if (failures == 1)
      first_failure = cycle;
  endtask

  task automatic show_progress();
    for (int i = 0; i < 8; i++)
      $display("slice %0d: %0d of %0d words, lane %0d at item %0d of %0d", i, expect_position[final_phase][i],
               expect_count[final_phase][i], i, lane_item[i], item_count[phase][i]);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (failures == 0) begin
      $display("FIGURE cycles %0d", cycle - run_start);
      if (test_name == "workload") begin
        $display("FIGURE group_cycles %0d", group_cycles);
        $display("FIGURE short_group_cycles %0d", short_group_cycles);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
    end
    $finish;
  endtask

  // files

  task automatic load_records();
    int position;
    int kind;
    int record_phase;
    int lane;
    int length;
    int pattern;
    bit ended;
    for (int i = 0; i < RECORD_DEPTH; i++)
      records[i] = '0;
    $readmemh({`CASE_FOLDER, "/top_", case_name, "_stim.hex"}, records);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 8; i++)
        item_count[p][i] = 0;
    ended = 1'b0;
    position = 0;
    while (!ended && position < RECORD_DEPTH) begin
      kind = int'(records[position][127:124]);
      record_phase = int'(records[position][123]);
      lane = int'(records[position][122:120]);
      length = int'(records[position][111:96]);
      pattern = int'(records[position][119:116]);
      if (kind == 0) begin
        ended = 1'b1;
      end else if (kind != 1 && kind != 2) begin
        fail($sformatf("stimulus record %0d has kind %0d", position, kind));
      end else if (kind == 2 && ((length != 768 && length != 384) || records[position][95:64] == 0 || pattern > 5)) begin
        fail($sformatf("stimulus record %0d is not a valid group", position));
      end else if (item_count[record_phase][lane] == ITEM_DEPTH) begin
        fail("too many stimulus records for one lane");
      end else begin
        item_list[record_phase][lane][item_count[record_phase][lane]] = position;
        item_count[record_phase][lane]++;
      end
      position++;
    end
    if (!ended || position == 1)
      fail({"stimulus file of case ", case_name, " is empty or has no end record"});
  endtask

  task automatic load_expected();
    int position;
    int word_phase;
    int slice;
    bit ended;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expected[i] = '0;
    $readmemh({`CASE_FOLDER, "/top_", case_name, "_expect.hex"}, expected);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < 8; i++) begin
        expect_count[p][i] = 0;
        expect_position[p][i] = 0;
        sections_seen[p][i] = 0;
      end
    ended = 1'b0;
    position = 0;
    while (!ended && position < EXPECT_DEPTH) begin
      word_phase = int'(expected[position][68]);
      slice = int'(expected[position][67:65]);
      if (expected[position][71]) begin
        ended = 1'b1;
      end else if (expect_count[word_phase][slice] == SLICE_DEPTH) begin
        fail("too many expected words for one slice");
      end else begin
        expect_list[word_phase][slice][expect_count[word_phase][slice]] = position;
        expect_count[word_phase][slice]++;
      end
      position++;
    end
    if (!ended)
      fail({"expected file of case ", case_name, " has no end marker"});
    for (int i = 0; i < 8; i++)
      if (expect_count[final_phase][i] == 0)
        fail($sformatf("expected file has no word for slice %0d", i));
  endtask

  // second symbol of each lane

  task automatic plan_symbol_check();
    int starts;
    int groups;
    int sections;
    int entry;
    for (int i = 1; i < 8; i++) begin
      starts = 0;
      groups = 0;
      symbol_item[i] = -1;
      for (int k = 0; k < item_count[0][i] && symbol_item[i] < 0; k++) begin
        entry = item_list[0][i][k];
        if (records[entry][127:124] == 2 && records[entry][113]) begin
          starts++;
          if (starts == 2)
            symbol_item[i] = k;
        end
        if (records[entry][127:124] == 2 && symbol_item[i] < 0)
          groups++;
      end
      if (symbol_item[i] < 0)
        fail($sformatf("lane %0d of case %s has no second symbol", i, case_name));
      sections = 0;
      symbol_words[i] = 0;
      while (sections < groups && symbol_words[i] < expect_count[0][i]) begin
        if (expected[expect_list[0][i][symbol_words[i]]][64])
          sections++;
        symbol_words[i]++;
      end
    end
  endtask

  task automatic check_symbol_progress();
    for (int i = 1; i < 8; i++) begin
      if (lane_item[i] < symbol_item[i])
        fail($sformatf("lane %0d stopped at item %0d of the first symbol while lane 0 was stalled", i, lane_item[i]));
      if (expect_position[0][i] < symbol_words[i])
        fail($sformatf("slice %0d sent %0d of the %0d words of its first symbol while lane 0 was stalled", i,
                       expect_position[0][i], symbol_words[i]));
    end
  endtask

  // lanes whose first symbol ends where group 136 or 273 would come next

  task automatic plan_early_end(input bit required);
    int starts;
    int groups;
    int sections;
    int entry;
    int next_group;
    bit any_lane;
    any_lane = 1'b0;
    for (int i = 0; i < 8; i++) begin
      starts = 0;
      groups = 0;
      early_end_item[i] = -1;
      for (int k = 0; k < item_count[0][i] && early_end_item[i] < 0; k++) begin
        entry = item_list[0][i][k];
        if (records[entry][127:124] == 2 && records[entry][113]) begin
          starts++;
          if (starts == 2)
            early_end_item[i] = k;
        end
        if (records[entry][127:124] == 2 && early_end_item[i] < 0)
          groups++;
      end
      next_group = 8 * groups + i;
      early_end[i] = early_end_item[i] >= 0 && (next_group == 136 || next_group == 273);
      if (early_end[i]) begin
        any_lane = 1'b1;
        early_end_section[i] = groups;
        sections = 0;
        early_end_word[i] = 0;
        while (sections < groups && early_end_word[i] < expect_count[0][i]) begin
          if (expected[expect_list[0][i][early_end_word[i]]][64])
            sections++;
          early_end_word[i]++;
        end
        early_end_length[i] = 0;
        for (int p = early_end_word[i]; p < expect_count[0][i] && early_end_length[i] == 0; p++)
          if (expected[expect_list[0][i][p]][64])
            early_end_length[i] = p - early_end_word[i] + 1;
        if (early_end_length[i] == 0)
          fail($sformatf("expected file of case %s has no section %0d for slice %0d", case_name, groups, i));
      end
    end
    if (required && !any_lane)
      fail({"case ", case_name, " has no lane whose first symbol ends before group 136 or 273"});
  endtask

  function automatic bit early_end_group(input int i);
    return early_end[i] && phase == 0 && lane_junk[i] == 0 && lane_item[i] == early_end_item[i];
  endfunction

  // first section of the second symbol against the model's header and length
  task automatic watch_early_end(input int slice, input int count);
    logic [63:0] header;
    if (!early_end[slice] || expect_phase != 0 || early_end_done[slice])
      return;
    if (egress_first && sections_seen[0][slice] == early_end_section[slice]) begin
      header = expected[expect_list[0][slice][early_end_word[slice]]][63:0];
      early_end_header[slice] = egress_data[127:64];
      early_end_count[slice] = 0;
      if (early_end_header[slice] != header)
        fail($sformatf("slice %0d opened its second symbol with header %016h (group %0d, PRB count %0d), expected %016h",
                       slice, early_end_header[slice], early_end_header[slice][39:31], early_end_header[slice][20:19],
                       header));
    end
    if (early_end_count[slice] < 0)
      return;
    early_end_count[slice] += count;
    if (egress_last) begin
      early_end_done[slice] = 1'b1;
      early_end_deadline[slice] = -1;
      $display("slice %0d: first section of the second symbol ended at cycle %0d, header %016h, %0d words", slice, cycle,
               early_end_header[slice], early_end_count[slice]);
      if (early_end_count[slice] != early_end_length[slice])
        fail($sformatf("slice %0d sent %0d words in the first section of its second symbol, expected %0d", slice,
                       early_end_count[slice], early_end_length[slice]));
    end
  endtask

  // lane drivers

  task automatic restart_lanes(input int new_phase, input bit with_junk);
    phase = new_phase;
    lanes_running = 1'b1;
    for (int i = 0; i < 8; i++) begin
      lane_item[i] = 0;
      lane_word[i] = 0;
      lane_gap[i] = lane_offset[i];
      lane_junk[i] = with_junk ? junk_words[i] : 0;
      lane_samples[i] = 0;
      lane_groups[i] = 0;
      lane_group_edge[i] = -1;
      lane_short_groups[i] = '0;
      lane_deadline[i] = -1;
      if (lane_gap[i] == 0 && !lane_waits(i) && (lane_junk[i] > 0 || item_count[phase][i] > 0))
        lane_deadline[i] = cycle + LANE_READY_EDGE + 1;
      lane_offering[i] = 1'b0;
    end
  endtask

  task automatic offer_word(input int i);
    logic [127:0] record;
    logic [63:0] word;
    logic [31:0] state;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] re_value;
    int n;
    lane_random[i] = xorshift(lane_random[i]);
    if (lane_junk[i] > 0) begin
      lane_data[64 * i +: 64] <= {lane_random[i], xorshift(lane_random[i])};
      lane_control[i] <= 1'b0;
      lane_symbol_start[i] <= 1'b0;
      lane_last[i] <= (lane_junk[i] == 1) && lane_random[i][9];
      lane_offering[i] = 1'b1;
    end else if (lane_item[i] < item_count[phase][i]) begin
      record = records[item_list[phase][i][lane_item[i]]];
      if (record[127:124] == 1) begin
        lane_data[64 * i +: 64] <= record[63:0];
        lane_control[i] <= 1'b1;
        lane_symbol_start[i] <= 1'b0;
        lane_last[i] <= record[112];
      end else begin
        n = lane_word[i];
        state = (n == 0) ? record[95:64] : lane_state[i];
        first = xorshift(state);
        second = xorshift(first);
        re_value = (n % 32 == 0) ? first : lane_re_value[i];
        word = sample_word(first, second, re_value, n % 32, record[95:64], int'(record[119:116]));
        pending_state[i] = second;
        pending_re_value[i] = re_value;
        lane_data[64 * i +: 64] <= word;
        lane_control[i] <= 1'b0;
        lane_symbol_start[i] <= (n == 0) && record[113];
        lane_last[i] <= (n == int'(record[111:96]) - 1);
      end
      lane_offering[i] = 1'b1;
    end
  endtask

  task automatic plan_gap(input int i);
    lane_random[i] = xorshift(lane_random[i]);
    if (gap_mode == GAPS_EVERY_LANE) begin
      if (lane_random[i][3:0] == 0)
        lane_gap[i] = draw(lane_random[i], 1, 6);
      else if (lane_random[i][15:4] < 2)
        lane_gap[i] = draw(lane_random[i], 100, 600);
    end else if (gap_mode == GAPS_LANE_0 && i == 0 && stall_done) begin
      if (lane_random[i][3:0] == 0)
        lane_gap[i] = draw(lane_random[i], 1, 4);
      else if (lane_random[i][15:4] < 6)
        lane_gap[i] = draw(lane_random[i], 300, 1500);
    end
  endtask

  task automatic accept_word(input int i);
    logic [127:0] record;
    int interval;
    last_progress = cycle;
    if (lane_deadline[i] >= 0)
      lane_deadline[i] = -1;
    if (lane_junk[i] > 0) begin
      lane_junk[i]--;
      return;
    end
    if (lane_item[i] >= item_count[phase][i])
      return;
    record = records[item_list[phase][i][lane_item[i]]];
    if (record[127:124] == 1) begin
      lane_item[i]++;
      if (gap_mode == GAPS_LANE_0 && i == 0 && lane_samples[0] == 0 && lane_item[0] < item_count[phase][0]
          && records[item_list[phase][0][lane_item[0]]][127:124] == 2)
        lane_gap[0] = draw(plan_random, 500, 1500);
      return;
    end
    // the hold of a single-PRB group reaches back to the next group's first words, so the
    // two intervals after it are kept apart from the full-load figure
    if (lane_word[i] == 0 && lane_group_edge[i] >= 0) begin
      interval = cycle - lane_group_edge[i];
      if (lane_short_groups[i] != 0 && interval > short_group_cycles)
        short_group_cycles = interval;
      if (lane_short_groups[i] == 0 && interval > group_cycles) begin
        group_cycles = interval;
        group_cycles_lane = i;
        group_cycles_item = lane_item[i];
      end
    end
    if (lane_word[i] == 0) begin
      lane_group_edge[i] = cycle;
      lane_short_groups[i] = {lane_short_groups[i][0], record[114]};
    end
    lane_state[i] = pending_state[i];
    lane_re_value[i] = pending_re_value[i];
    lane_samples[i]++;
    lane_word[i]++;
    if (lane_word[i] == int'(record[111:96])) begin
      if (early_end_group(i) && !early_end_done[i])
        early_end_deadline[i] = cycle + GROUP_CYCLES;
      lane_word[i] = 0;
      lane_item[i]++;
      lane_groups[i]++;
      if (test_name == "table" && i == 0 && lane_groups[0] == 5 && lane_samples[late_lane] == 0)
        fail($sformatf("lane 0 sent all of symbol 4 before lane %0d took the entry of symbol 0", late_lane));
    end
    plan_gap(i);
    if (gap_mode == GAPS_LANE_0 && i == 0 && !stall_done && lane_samples[0] == stall_word) begin
      lane_gap[0] = LONG_STALL;
      stall_check_edge = cycle + LONG_STALL;
      stall_done = 1'b1;
    end
  endtask

  task automatic accept_lanes();
    for (int i = 0; i < 8; i++) begin
      if (lane_offering[i] && !lane_ready[i] && early_end_group(i)) begin
        early_end_held[i]++;
        if (early_end_held[i] > EARLY_END_HOLD) begin
          fail($sformatf("lane_ready[%0d] low for %0d cycles at word %0d of the first group of the lane's second symbol", i,
                         early_end_held[i], lane_word[i]));
          show_progress();
          finish_run();
        end
      end
      if (lane_offering[i] && lane_ready[i]) begin
        early_end_held[i] = 0;
        lane_offering[i] = 1'b0;
        accept_word(i);
      end
      if (lane_deadline[i] >= 0 && cycle >= lane_deadline[i]) begin
        fail($sformatf("lane %0d did not take its first word by edge %0d after the reset", i, LANE_READY_EDGE + 1));
        lane_deadline[i] = -1;
      end
    end
  endtask

  function automatic bit lane_waits(input int i);
    return follow_lane_0 && i != 0 && lane_samples[0] == 0;
  endfunction

  task automatic offer_lanes();
    for (int i = 0; i < 8; i++) begin
      if (lanes_running && !lane_offering[i] && !lane_waits(i)) begin
        if (lane_gap[i] > 0)
          lane_gap[i]--;
        else
          offer_word(i);
      end
      lane_valid[i] <= lane_offering[i];
    end
  endtask

  function automatic bit lanes_done();
    for (int i = 0; i < 8; i++)
      if (lane_junk[i] > 0 || lane_item[i] < item_count[phase][i] || lane_offering[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // egress

  task automatic take_beat();
    int slice;
    int count;
    int index;
    logic [63:0] word;
    logic [71:0] entry;
    slice = int'(egress_slice);
    last_progress = cycle;
    if (egress_keep == 2'b11) begin
      count = 2;
    end else if (egress_keep == 2'b10) begin
      count = 1;
      if (egress_data[63:0] != 0)
        fail($sformatf("slice %0d beat with keep 10 has a nonzero lower half", slice));
      if (!egress_last)
        fail($sformatf("slice %0d beat with keep 10 does not end its section", slice));
    end else begin
      fail($sformatf("slice %0d beat has keep %b", slice, egress_keep));
      return;
    end
    watch_early_end(slice, count);
    for (int k = 0; k < count; k++) begin
      word = (k == 0) ? egress_data[127:64] : egress_data[63:0];
      index = expect_position[expect_phase][slice];
      if (index >= expect_count[expect_phase][slice]) begin
        fail($sformatf("slice %0d sent word %016h after its last expected word", slice, word));
        return;
      end
      entry = expected[expect_list[expect_phase][slice][index]];
      if (k == 0 && egress_first != !section_open[slice])
        fail($sformatf("slice %0d word %0d: egress_first is %b", slice, index, egress_first));
      if (word != entry[63:0])
        fail($sformatf("slice %0d word %0d (section %0d, word %0d of beat): %016h, expected %016h", slice, index,
                       sections_seen[expect_phase][slice], k, word, entry[63:0]));
      if (k < count - 1 && entry[64])
        fail($sformatf("slice %0d word %0d ends a section in the upper half of a two-word beat", slice, index));
      if (k == count - 1 && egress_last != entry[64])
        fail($sformatf("slice %0d word %0d: egress_last is %b, section end is %b", slice, index, egress_last, entry[64]));
      section_open[slice] = !entry[64];
      if (entry[64])
        sections_seen[expect_phase][slice]++;
      expect_position[expect_phase][slice]++;
    end
  endtask

  task automatic monitor_egress();
    bit in_reset;
    in_reset = cycle > reset_edge && cycle <= reset_edge + RESET_CYCLES + 1;
    if (cycle < monitor_from || in_reset) begin
      held_valid = 1'b0;
      if (cycle >= monitor_from && egress_valid && egress_ready)
        take_beat();
      return;
    end
    if (held_valid) begin
      if (!egress_valid)
        fail("egress_valid fell before the beat was accepted");
      else if (egress_data != held_data || egress_slice != held_slice
               || {egress_first, egress_last, egress_keep} != held_flags)
        fail("egress beat changed before it was accepted");
    end
    if (egress_valid && egress_ready)
      take_beat();
    held_valid = egress_valid && !egress_ready;
    held_data = egress_data;
    held_slice = egress_slice;
    held_flags = {egress_first, egress_last, egress_keep};
  endtask

  task automatic drive_egress_ready();
    bit ready;
    egress_random = xorshift(egress_random);
    ready = 1'b1;
    if (egress_mode == READY_LIGHT) begin
      ready = egress_random[2:0] != 0;
    end else if (egress_mode == READY_RANDOM || egress_mode == READY_HEAVY) begin
      if (egress_stretch == 0) begin
        egress_random = xorshift(egress_random);
        if (cycle >= egress_long_edge && egress_long_edge > 0) begin
          egress_stretch_low = 1'b1;
          egress_stretch = draw(egress_random, 1500, 2500);
          egress_long_edge = 0;
    egress_hold_edge = -100;
    egress_hold_end = -100;
        end else if (egress_random[6:0] < ((egress_mode == READY_HEAVY) ? 2 : 1)) begin
          egress_stretch_low = 1'b1;
          egress_stretch = draw(egress_random, 200, (egress_mode == READY_HEAVY) ? 2500 : 800);
        end else begin
          egress_stretch_low = egress_random[8:7] == 0;
          egress_stretch = egress_stretch_low ? draw(egress_random, 1, 12) : draw(egress_random, 1, 64);
        end
      end
      egress_stretch--;
      egress_random = xorshift(egress_random);
      if (egress_stretch_low)
        ready = 1'b0;
      else
        ready = (egress_mode == READY_HEAVY) ? egress_random[0] : (egress_random[1:0] != 0);
    end
    // beats wait on the egress as the reset comes, so a late idle shows
    if (cycle >= egress_hold_edge && cycle < egress_hold_end)
      ready = 1'b0;
    egress_ready <= ready;
  endtask

  // reset sequence

  task automatic start_reset();
    reset_edge = cycle;
    rst_n <= 1'b0;
  endtask

  // edges counted from the first with rst_n low, and again from the first with it high
  task automatic check_reset_window();
    if (cycle >= reset_edge + LANE_IDLE_EDGE && cycle <= reset_edge + RESET_CYCLES && lane_ready != 0)
      fail($sformatf("lane_ready is %b at edge %0d of the reset", lane_ready, cycle - reset_edge));
    if (cycle >= reset_edge + EGRESS_IDLE_EDGE && cycle <= reset_edge + RESET_CYCLES + EGRESS_RISE_EDGE && egress_valid)
      fail($sformatf("egress_valid is high at edge %0d from the start of the reset", cycle - reset_edge));
  endtask

  task automatic release_reset();
    int cut_sections;
    rst_n <= 1'b1;
    if ((test_name == "reset" || test_name == "range_reset") && mid_reset_edge < 0) begin
      cut_sections = 0;
      for (int i = 0; i < 8; i++) begin
        if (section_open[i])
          cut_sections++;
        section_open[i] = 1'b0;
        if (sections_seen[0][i] == 0)
          fail($sformatf("slice %0d completed no section before the reset", i));
      end
      $display("reset at cycle %0d after sections %0d %0d %0d %0d %0d %0d %0d %0d, %0d cut", reset_edge,
               sections_seen[0][0], sections_seen[0][1], sections_seen[0][2], sections_seen[0][3],
               sections_seen[0][4], sections_seen[0][5], sections_seen[0][6], sections_seen[0][7], cut_sections);
      expect_phase = 1;
      for (int i = 0; i < 8; i++)
        lane_offset[i] = 0;
      restart_lanes(1, 1'b1);
    end else begin
      restart_lanes(0, 1'b0);
      run_start = cycle;
    end
  endtask

  // per cycle

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;
      check_reset_window();
      monitor_egress();
      accept_lanes();

      if (cycle == reset_edge + RESET_CYCLES)
        release_reset();
      if (cycle == mid_reset_edge) begin
        mid_reset_edge = -1;
        start_reset();
      end

      offer_lanes();

      if (stall_check_edge >= 0 && cycle == stall_check_edge)
        check_symbol_progress();

      drive_egress_ready();

      if (lanes_running && complete_edge < 0 && phase == final_phase && mid_reset_edge < 0 && lanes_done()) begin
        complete_edge = cycle;
        for (int i = 0; i < 8; i++)
          if (expect_position[final_phase][i] != expect_count[final_phase][i])
            complete_edge = -1;
      end

      for (int i = 0; i < 8; i++) begin
        if (early_end_deadline[i] >= 0 && cycle > early_end_deadline[i]) begin
          fail($sformatf("slice %0d had not ended the first section of its second symbol %0d cycles after its last word",
                         i, GROUP_CYCLES));
          early_end_deadline[i] = -1;
          show_progress();
          finish_run();
        end
        if (early_end[i] && complete_edge == cycle && !early_end_done[i])
          fail($sformatf("slice %0d: the first section of the second symbol was not seen", i));
      end

      if (test_name == "workload" && complete_edge == cycle && group_cycles > GROUP_CYCLES)
        fail($sformatf("lane %0d took %0d cycles from the first word of one group to that of item %0d", group_cycles_lane,
                       group_cycles, group_cycles_item));
      if (lanes_running && cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles", PROGRESS_LIMIT));
        show_progress();
        finish_run();
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog after %0d cycles", cycle_limit));
        show_progress();
        finish_run();
      end
      if (failures > 0 && (failures >= FAIL_LIMIT || cycle > first_failure + 50))
        finish_run();
      else if (complete_edge >= 0 && cycle == complete_edge + DRAIN_CYCLES)
        finish_run();
    end
  end

  initial begin
    failures = 0;
    first_failure = 0;
    finished = 1'b0;
    cycle = 0;
    phase = 0;
    final_phase = 0;
    expect_phase = 0;
    lanes_running = 1'b0;
    complete_edge = -1;
    last_progress = 0;
    run_start = 0;
    group_cycles = 0;
    short_group_cycles = 0;
    group_cycles_lane = 0;
    group_cycles_item = 0;
    follow_lane_0 = 1'b0;
    late_lane = 0;
    stall_word = -1;
    stall_check_edge = -1;
    stall_done = 1'b0;
    held_valid = 1'b0;
    held_data = '0;
    held_slice = '0;
    held_flags = '0;
    egress_stretch = 0;
    egress_stretch_low = 1'b0;
    egress_long_edge = 0;
    egress_hold_edge = -100;
    egress_hold_end = -100;
    mid_reset_edge = -1;
    monitor_from = EGRESS_IDLE_EDGE;
    reset_edge = 0;
    for (int i = 0; i < 8; i++) begin
      section_open[i] = 1'b0;
      lane_offering[i] = 1'b0;
      lane_item[i] = 0;
      lane_word[i] = 0;
      lane_gap[i] = 0;
      lane_junk[i] = 0;
      lane_deadline[i] = -1;
      lane_samples[i] = 0;
      lane_groups[i] = 0;
      lane_offset[i] = 0;
      junk_words[i] = 0;
      lane_group_edge[i] = -1;
      lane_short_groups[i] = '0;
      lane_state[i] = '0;
      lane_re_value[i] = '0;
      pending_state[i] = '0;
      pending_re_value[i] = '0;
      symbol_item[i] = -1;
      symbol_words[i] = 0;
      early_end[i] = 1'b0;
      early_end_done[i] = 1'b0;
      early_end_item[i] = -1;
      early_end_section[i] = 0;
      early_end_word[i] = 0;
      early_end_length[i] = 0;
      early_end_held[i] = 0;
      early_end_count[i] = -1;
      early_end_deadline[i] = -1;
      early_end_header[i] = '0;
    end

    rst_n = 1'b0;
    lane_data = '0;
    lane_valid = '0;
    lane_last = '0;
    lane_control = '0;
    lane_symbol_start = '0;
    egress_ready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    plan_random = 32'h9e3779b9 ^ 32'(seed);
    egress_random = 32'h85ebca6b ^ (32'(seed) << 8);
    for (int i = 0; i < 8; i++)
      lane_random[i] = 32'hc2b2ae35 ^ (32'(seed) << 4) ^ 32'(i + 1);

    // cases
    egress_mode = READY_HIGH;
    gap_mode = GAPS_NONE;
    case (test_name)
      "workload": begin
        case_name = "workload";
        cycle_limit = 34000;
      end
      "backpressure": begin
        case_name = "traffic";
        egress_mode = READY_HEAVY;
        cycle_limit = 60000;
      end
      "lane0_stall": begin
        case_name = "traffic";
        gap_mode = GAPS_LANE_0;
        cycle_limit = 40000;
      end
      "stalls": begin
        case_name = "traffic";
        egress_mode = READY_RANDOM;
        gap_mode = GAPS_EVERY_LANE;
        cycle_limit = 40000;
      end
      "config": begin
        case_name = "config";
        cycle_limit = 20000;
      end
      "table": begin
        case_name = "table";
        cycle_limit = 20000;
      end
      "patterns": begin
        case_name = "patterns";
        cycle_limit = 20000;
      end
      "reset": begin
        case_name = "reset";
        egress_mode = READY_LIGHT;
        final_phase = 1;
        cycle_limit = 20000;
      end
      "range": begin
        case_name = "range";
        cycle_limit = 45000;
      end
      "range_reset": begin
        case_name = "range_reset";
        egress_mode = READY_LIGHT;
        final_phase = 1;
        cycle_limit = 20000;
      end
      "minreset": begin
        case_name = "traffic";
        egress_mode = READY_RANDOM;
        gap_mode = GAPS_EVERY_LANE;
        cycle_limit = 40000;
      end
      default: begin
        case_name = "workload";
        fail({"unknown test ", test_name});
      end
    endcase
    load_records();
    load_expected();
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);

    // lanes 1 to 7 start once lane 0's symbol-start word is taken, behind its control packets
    if (test_name == "workload")
      follow_lane_0 = 1'b1;
    if (test_name == "backpressure")
      egress_long_edge = draw(plan_random, 1000, 2500);
    if (test_name == "lane0_stall") begin
      stall_word = draw(plan_random, 1, 1600);
      plan_symbol_check();
    end
    plan_early_end(test_name == "range");
    if (test_name == "table") begin
      late_lane = draw(plan_random, 1, 7);
      lane_offset[late_lane] = 5 * GROUP_CYCLES + draw(plan_random, 100, 500);
    end
    if (test_name == "reset" || test_name == "range_reset") begin
      for (int i = 1; i < 8; i++)
        lane_offset[i] = draw(plan_random, 16, 1200);
      for (int i = 1; i < 8; i++)
        if (plan_random[i + 8])
          junk_words[i] = draw(plan_random, 1, 5);
      junk_words[draw(plan_random, 1, 7)] = draw(plan_random, 1, 5);
      mid_reset_edge = RESET_CYCLES + draw(plan_random, 2600, 3600);
      egress_hold_edge = mid_reset_edge - 6;
      egress_hold_end = mid_reset_edge + ((seed % 2 == 0) ? 10 : 0);
    end
    if (test_name == "minreset") begin
      rst_n = 1'b1;
      reset_edge = -100;
      mid_reset_edge = draw(plan_random, 20, 60);
      monitor_from = mid_reset_edge + EGRESS_IDLE_EDGE;
    end
  end

endmodule
