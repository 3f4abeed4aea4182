module idu_tb;

  localparam int STIM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 65536;
  localparam int NONE = -1;
  localparam int LINGER_CYCLES = 40;
  localparam int STALL_LIMIT = 6000;
  localparam int SPEC_LATENCY = 10;
  localparam int QUIET_LIMIT = 100;
  localparam int MARCH_CYCLES = 2560;
  localparam logic [3:0] BIST_START = 4'd4;
  localparam logic [3:0] BIST_READ = 4'd5;

  localparam logic [3:0] STIM_END = 4'd0;
  localparam logic [3:0] STIM_FETCH = 4'd1;
  localparam logic [3:0] STIM_REDIRECT = 4'd2;
  localparam logic [3:0] STIM_GAP = 4'd3;
  localparam logic [3:0] STIM_RESET = 4'd4;
  localparam logic [3:0] STIM_DRAIN = 4'd5;

  localparam logic [3:0] EXPECT_END = 4'd0;
  localparam logic [3:0] EXPECT_INSTRUCTION = 4'd1;
  localparam logic [3:0] EXPECT_RESPONSE = 4'd2;

  typedef enum int {
    DRIVE_NEXT,
    DRIVE_OFFER,
    DRIVE_REDIRECT,
    DRIVE_GAP,
    DRIVE_HOLD,
    DRIVE_RESET,
    DRIVE_DRAIN,
    DRIVE_END,
    DRIVE_DONE
  } drive_state_t;

  typedef enum int {
    READY_RANDOM,
    READY_HIGH,
    READY_WAIT,
    READY_LATE
  } ready_pattern_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic fetch_type = 1'b0;
  logic [47:0] fetch_addr = '0;
  logic [127:0] fetch_data = '0;
  logic redir_valid = 1'b0;
  logic [47:0] redir_addr = '0;
  logic hop_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire fetch_ready;
  wire hop_valid;
  wire hop_type;
  wire [3:0] hop_lane_valid;
  localparam int LANES = $bits(hop_lane_valid);
  wire [4*LANES-1:0] hop_len;
  wire [4*LANES-1:0] hop_flags;
  wire [128*LANES-1:0] hop_op;
  wire [7:0] scan_out;

  idu dut (
    .clk(clk),
    .rst_n(rst_n),
    .fetch_valid(fetch_valid),
    .fetch_type(fetch_type),
    .fetch_addr(fetch_addr),
    .fetch_data(fetch_data),
    .fetch_ready(fetch_ready),
    .redir_valid(redir_valid),
    .redir_addr(redir_addr),
    .hop_valid(hop_valid),
    .hop_type(hop_type),
    .hop_lane_valid(hop_lane_valid),
    .hop_len(hop_len),
    .hop_flags(hop_flags),
    .hop_op(hop_op),
    .hop_ready(hop_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  real period_ns = 1.25;
  string case_list = "";
  string case_name = "";
  int seed = 1;
  string ready_name = "random";
  ready_pattern_t ready_pattern = READY_RANDOM;
  bit ready_high = 1'b0;
  int gaps_on = 1;
  bit rate_figure = 1'b0;
  bit rate_checked = 1'b0;
  real rate_limit = 0.0;
  bit trace = 1'b0;
  int latency_limit = NONE;
  int stall_redirects_needed = NONE;

  // case data
  logic [255:0] stim [STIM_DEPTH];
  logic [319:0] expect_rec [EXPECT_DEPTH];
  int stim_count = 0;
  int expect_count = 0;
  int cut_record [EXPECT_DEPTH];
  int apply_cycle [STIM_DEPTH];
  int redirect_after [STIM_DEPTH];
  int reset_after [STIM_DEPTH];
  int accept_cycle [STIM_DEPTH];
  bit window_counted [STIM_DEPTH];
  bit window_excluded [STIM_DEPTH];
  int window_latency [STIM_DEPTH];

  // checker state
  int cycle = 0;
  int case_start = 0;
  int cycle_limit = 0;
  int last_progress = 0;
  int expect_next = 0;
  int outstanding_packets = 0;
  int present_start = 0;
  bit armed = 1'b0;
  bit failed = 1'b0;
  int error_count = 0;

  // previous cycle
  bit prev_rst_n = 1'b1;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  bit prev_redirect = 1'b0;
  bit prev_type = 1'b0;
  logic [LANES-1:0] prev_lane_valid = '0;
  logic [4*LANES-1:0] prev_len = '0;
  logic [4*LANES-1:0] prev_flags = '0;
  logic [128*LANES-1:0] prev_op = '0;

  // outputs at the start of the cycle
  bit snap_fetch_ready = 1'b0;
  bit snap_valid = 1'b0;
  bit snap_type = 1'b0;
  logic [LANES-1:0] snap_lane_valid = '0;
  logic [4*LANES-1:0] snap_len = '0;
  logic [4*LANES-1:0] snap_flags = '0;
  logic [128*LANES-1:0] snap_op = '0;

  // driver state
  drive_state_t state = DRIVE_NEXT;
  int record = 0;
  int offer_record = NONE;
  int offer_redirect = NONE;
  bit offer_with_ready = 1'b0;
  int offer_reset = NONE;
  bit fetch_at_reset = 1'b0;
  int first_access_cycle = NONE;
  int gap_left = 0;
  int hold_left = 0;
  int reset_left = 0;
  int reset_record = NONE;
  int reset_redirect [8];
  int reset_redirect_count = 0;
  int reset_redirect_next = 0;
  int reset_length = 0;
  bit reset_first_edge = 1'b0;
  int redirect_record = NONE;
  int gap_redirect = NONE;
  int drain_record = NONE;
  int linger_left = 0;
  bit after_reset = 1'b0;
  bit in_reset_phase = 1'b0;
  bit previous_linked = 1'b0;

  // backpressure state
  longint unsigned random_state = 64'h9e3779b97f4a7c15;
  int drop_left = 0;
  int phase_left = 0;
  int drop_percent = 15;
  bit ready_level = 1'b0;
  int ready_wait_left = 0;
  int ready_takes_left = 0;

  // redirects against a stalled link
  int redirect_burst = 0;
  int last_redirect_cycle = NONE;
  int last_redirect_record = NONE;
  bit stall_open = 1'b0;
  int stall_redirects = 0;
  int stall_redirects_case = 0;
  bit stall_case_seen = 1'b0;

  // first window into an empty unit
  int empty_window = NONE;
  int empty_target = NONE;
  int empty_deadline = 0;
  int empty_ready_low = 0;
  int empty_windows_checked = 0;
  int empty_windows_low = 0;
  int empty_checked_before = 0;
  int empty_low_before = 0;
  int quiet_cycles = 0;

  // figures
  int windows_accepted = 0;
  int first_window_cycle = NONE;
  int last_window_cycle = NONE;
  int latency_max = NONE;
  int latency_windows = 0;
  int instructions_taken = 0;
  int responses_taken = 0;
  int skipped_records = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // record fields
  function automatic logic [3:0] stim_kind(int index);
    return stim[index][255:252];
  endfunction

  function automatic logic [3:0] stim_flags(int index);
    return stim[index][251:248];
  endfunction

  function automatic int stim_count_field(int index);
    return int'(stim[index][191:160]);
  endfunction

  function automatic logic [3:0] expect_kind(int index);
    return expect_rec[index][319:316];
  endfunction

  function automatic int expect_owner(int index);
    return int'(expect_rec[index][303:272]);
  endfunction

  function automatic int expect_first_window(int index);
    return int'(expect_rec[index][271:240]);
  endfunction

  function automatic string note_if(bit condition, string text);
    string none;
    none = "";
    return condition ? text : none;
  endfunction

  function automatic string expect_text(int index);
    logic [319:0] entry;
    entry = expect_rec[index];
    if (index >= expect_count)
      return $sformatf("record %0d: end of the expected records", index);
    if (entry[319:316] == EXPECT_RESPONSE)
      return $sformatf("record %0d: response to packet %0d, op %045h%s", index, entry[303:272], entry[176:0],
                       note_if(entry[182], " (may be missing)"));
    return $sformatf("record %0d: instruction at %012h, windows %0d..%0d, stream %0d, len %0d, flags %b, op %032h%s",
                     index, entry[239:192], entry[271:240], entry[303:272], entry[191:184], entry[311:308],
                     entry[315:312], entry[127:0], note_if(entry[183], " (may be cut)"));
  endfunction

  function automatic string presented_text();
    string text;
    text = $sformatf("presented: type %0d, lanes %b, len %h, flags %h", hop_type, hop_lane_valid, hop_len, hop_flags);
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf("\n  lane %0d op %032h", lane, hop_op[128*lane +: 128])};
    return text;
  endfunction

  function automatic void error(string text);
    if (error_count < 8)
      $display("error: cycle %0d, case %s: %s", cycle, case_name, text);
    error_count++;
    failed = 1'b1;
  endfunction

  // cut records: the redirect or reset after which a record can no longer appear
  function automatic bit cut_applied(int index, int at);
    int cut;
    cut = cut_record[index];
    return cut != NONE && apply_cycle[cut] != NONE && apply_cycle[cut] < at;
  endfunction

  function automatic int skip_dead(int from, int at);
    int index;
    index = from;
    while (index < expect_count && cut_applied(index, at))
      index++;
    return index;
  endfunction

  function automatic void find_cuts();
    int next_redirect;
    int next_reset;
    next_redirect = NONE;
    next_reset = NONE;
    for (int index = stim_count - 1; index >= 0; index--) begin
      redirect_after[index] = next_redirect;
      reset_after[index] = next_reset;
      if (stim_kind(index) == STIM_REDIRECT || stim_kind(index) == STIM_RESET)
        next_redirect = index;
      if (stim_kind(index) == STIM_RESET)
        next_reset = index;
    end
    for (int index = 0; index < expect_count; index++) begin
      cut_record[index] = NONE;
      if (expect_kind(index) == EXPECT_INSTRUCTION && expect_rec[index][183])
        cut_record[index] = redirect_after[expect_owner(index)];
      if (expect_kind(index) == EXPECT_RESPONSE && expect_rec[index][182])
        cut_record[index] = reset_after[expect_owner(index)];
    end
  endfunction

  // matching of a presented entry against the expected order
  function automatic bit match_presented(int at, bit commit);
    int index;
    int lanes;
    int stream;
    int window;
    string why;
    index = skip_dead(expect_next, at);
    why = "";

    if (hop_type) begin
      logic [319:0] entry;
      int packet;
      entry = expect_rec[index];
      packet = int'(entry[303:272]);
      if (hop_lane_valid != 0 || hop_len != 0 || hop_flags != 0)
        why = "a response with lane fields set";
      else if (hop_op[128*LANES-1:177] != 0)
        why = "a response with op bits above 176 set";
      else if (index >= expect_count || entry[319:316] != EXPECT_RESPONSE)
        why = "a response where none is expected";
      else if (hop_op[176:0] != entry[176:0])
        why = {"response data differs", bist_result_text(packet, hop_op[31:0], entry[31:0])};
      else if (packet_command(packet) == BIST_START && accept_cycle[packet] != NONE &&
               present_start - accept_cycle[packet] <= MARCH_CYCLES)
        why = $sformatf("BIST start answered %0d cycles after its transfer, before a march of %0d accesses could end",
                        present_start - accept_cycle[packet], MARCH_CYCLES);
      if (why == "" && commit) begin
        if (trace)
          $display("trace: cycle %0d response %0d", cycle, index);
        note_skipped(expect_next, index);
        expect_next = index + 1;
        responses_taken++;
        if (outstanding_packets > 0)
          outstanding_packets--;
      end
    end else begin
      lanes = 0;
      while (lanes < LANES && hop_lane_valid[lanes])
        lanes++;
      if (lanes == 0)
        why = "a group with no valid lane";
      for (int lane = lanes; lane < LANES && why == ""; lane++)
        if (hop_lane_valid[lane])
          why = $sformatf("lane %0d valid above an empty lane", lane);
        else if (hop_len[4*lane +: 4] != 0 || hop_flags[4*lane +: 4] != 0 || hop_op[128*lane +: 128] != 0)
          why = $sformatf("empty lane %0d not zero", lane);
      stream = int'(expect_rec[index][191:184]);
      window = expect_first_window(index);
      for (int lane = 0; lane < lanes && why == ""; lane++) begin
        logic [319:0] entry;
        entry = expect_rec[index + lane];
        if (index + lane >= expect_count)
          why = $sformatf("lane %0d holds an instruction where none is expected", lane);
        else if (entry[319:316] != EXPECT_INSTRUCTION)
          why = $sformatf("lane %0d holds an instruction where a response is expected", lane);
        else if (lane > 0 && (int'(entry[191:184]) != stream || cut_applied(index + lane, at)))
          why = $sformatf("lane %0d is not of the stream of lane 0", lane);
        else if (lane > 0 && expect_first_window(index + lane) != window)
          why = $sformatf("lane %0d starts in another window than lane 0", lane);
        else if (hop_len[4*lane +: 4] != entry[311:308])
          why = $sformatf("lane %0d length differs", lane);
        else if (hop_flags[4*lane +: 4] != entry[315:312])
          why = $sformatf("lane %0d flags differ", lane);
        else if (hop_op[128*lane +: 128] != entry[127:0])
          why = $sformatf("lane %0d operations differ", lane);
      end
      if (why != "" && older_match(at) != NONE)
        why = $sformatf("lane 0 holds an instruction of an older stream, cut by stimulus record %0d in cycle %0d, after the edge that samples it",
                        cut_record[older_match(at)], apply_cycle[cut_record[older_match(at)]]);
      if (why == "" && commit) begin
        if (trace)
          $display("trace: cycle %0d group %0d..%0d", cycle, index, index + lanes - 1);
        for (int lane = 0; lane < lanes; lane++)
          check_after_redirect(index + lane, at);
        note_skipped(expect_next, index);
        // latency runs from the edge that takes the window to the edge that puts the group on the outputs
        for (int lane = 0; lane < lanes; lane++) begin
          int owner;
          owner = expect_owner(index + lane);
          if (accept_cycle[owner] != NONE && present_start - 1 - accept_cycle[owner] > window_latency[owner])
            window_latency[owner] = present_start - 1 - accept_cycle[owner];
        end
        expect_next = index + lanes;
        instructions_taken += lanes;
      end
    end

    if (why != "") begin
      string action;
      if (commit)
        action = "taken";
      else
        action = "presented";
      error($sformatf("%s: %s\n  %s\n  next expected %s%s", action, why, presented_text(),
                      expect_text(index), note_if(!hop_type, $sformatf("\n  then %s", expect_text(index + 1)))));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a record due long after its source was accepted, with hop_valid and hop_ready both low, means the unit
  // waits for hop_ready. A BIST march is the only wait that long which the interface allows.
  function automatic void check_quiet();
    int index;
    int owner;
    index = skip_dead(expect_next, cycle);
    if (index >= expect_count)
      return;
    owner = expect_owner(index);
    if (accept_cycle[owner] == NONE || cycle - accept_cycle[owner] < QUIET_LIMIT)
      return;
    if (packet_command(owner) == BIST_START)
      return;
    error($sformatf("hop_valid and hop_ready both low for %0d cycles while a record is due from stimulus record %0d, accepted in cycle %0d\n  %s",
                    QUIET_LIMIT, owner, accept_cycle[owner], expect_text(index)));
  endfunction

  // command of a packet record, or NONE for any other record
  function automatic int packet_command(int index);
    if (stim_kind(index) != STIM_FETCH || !stim[index][249])
      return NONE;
    return int'(stim[index][195:192]);
  endfunction

  // the macros whose pass bits differ in a BIST result, macro 4 * lane + bank
  function automatic string bist_result_text(int owner, logic [31:0] presented, logic [31:0] expected);
    string text;
    string verdict;
    if (packet_command(owner) != BIST_START && packet_command(owner) != BIST_READ)
      return "";
    text = $sformatf(", BIST result %08h where %08h is expected", presented, expected);
    if (presented[31] != expected[31])
      text = {text, $sformatf(", done bit %0d", presented[31])};
    for (int macro = 0; macro < 4 * LANES; macro++)
      if (presented[macro] != expected[macro]) begin
        if (presented[macro])
          verdict = "passes";
        else
          verdict = "fails";
        text = {text, $sformatf(", macro %0d (lane %0d, bank %0d) %s", macro, macro / 4, macro % 4, verdict)};
      end
    return text;
  endfunction

  // a dead record of an older stream that the presented group repeats
  function automatic int older_match(int at);
    for (int index = expect_next; index < expect_count && cut_applied(index, at); index++)
      if (expect_kind(index) == EXPECT_INSTRUCTION && hop_len[3:0] == expect_rec[index][311:308] &&
          hop_flags[3:0] == expect_rec[index][315:312] && hop_op[127:0] == expect_rec[index][127:0])
        return index;
    return NONE;
  endfunction

  // the window of a taken instruction must have been accepted after the latest redirect applied before this cycle
  function automatic void check_after_redirect(int index, int at);
    int owner;
    owner = expect_owner(index);
    if (accept_cycle[owner] == NONE)
      error($sformatf("taken before the window holding its last byte was accepted\n  %s", expect_text(index)));
    else if (last_redirect_cycle != NONE && last_redirect_cycle < at && accept_cycle[owner] <= last_redirect_cycle)
      error($sformatf("taken after the redirect of stimulus record %0d in cycle %0d, but its window %0d was accepted in cycle %0d, in an older stream\n  %s",
                      last_redirect_record, last_redirect_cycle, owner, accept_cycle[owner], expect_text(index)));
  endfunction

  function automatic void note_skipped(int from, int to);
    for (int index = from; index < to; index++) begin
      skipped_records++;
      if (expect_kind(index) == EXPECT_INSTRUCTION)
        window_excluded[expect_owner(index)] = 1'b1;
    end
  endfunction

  // every record that stimulus before limit produces has been taken
  function automatic bit drained(int limit, int at);
    int index;
    index = skip_dead(expect_next, at);
    return index >= expect_count || expect_owner(index) >= limit;
  endfunction

  // case loading
  function automatic bit load_case(string name);
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim[index] = '0;
      apply_cycle[index] = NONE;
      accept_cycle[index] = NONE;
      window_counted[index] = 1'b0;
      window_excluded[index] = 1'b0;
      window_latency[index] = NONE;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_rec[index] = '0;
    $readmemh({"tests/cases/", name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", name, ".exp.hex"}, expect_rec);

    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim_kind(stim_count) != STIM_END)
      stim_count++;
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_kind(expect_count) != EXPECT_END)
      expect_count++;
    if (stim_count == 0 || stim_count >= STIM_DEPTH - 1 || expect_count >= EXPECT_DEPTH - 1) begin
      error($sformatf("case %s: %0d stimulus and %0d expected records, outside the bench's range", name, stim_count, expect_count));
      return 1'b0;
    end
    if (stim_kind(0) != STIM_RESET) begin
      error($sformatf("case %s does not start with a reset", name));
      return 1'b0;
    end

    cycle_limit = 8000;
    for (int index = 0; index < stim_count; index++) begin
      if (stim_kind(index) > STIM_DRAIN) begin
        error($sformatf("stimulus record %0d has the unknown kind %0d", index, stim_kind(index)));
        return 1'b0;
      end
      cycle_limit += 24;
      if (stim_kind(index) == STIM_GAP || stim_kind(index) == STIM_RESET)
        cycle_limit += stim_count_field(index);
      if (packet_command(index) == BIST_START)
        cycle_limit += 6000;
    end
    for (int index = 0; index < expect_count; index++) begin
      if (expect_kind(index) != EXPECT_INSTRUCTION && expect_kind(index) != EXPECT_RESPONSE) begin
        error($sformatf("expected record %0d has the unknown kind %0d", index, expect_kind(index)));
        return 1'b0;
      end
      if (expect_owner(index) >= stim_count) begin
        error($sformatf("expected record %0d names stimulus record %0d, past the end", index, expect_owner(index)));
        return 1'b0;
      end
    end
    cycle_limit += 8 * expect_count;
    if (!ready_high)
      cycle_limit *= 3;

    // longest run of redirect records outside a reset
    redirect_burst = 0;
    begin
      int run;
      bit with_reset;
      run = 0;
      with_reset = 1'b0;
      for (int index = 0; index < stim_count; index++) begin
        if (stim_kind(index) == STIM_REDIRECT && !with_reset)
          run++;
        else
          run = 0;
        if (run > redirect_burst)
          redirect_burst = run;
        if (stim_kind(index) == STIM_RESET)
          with_reset = stim_flags(index)[0];
        else if (stim_kind(index) != STIM_REDIRECT || !stim_flags(index)[0])
          with_reset = 1'b0;
      end
    end
    find_cuts();
    return 1'b1;
  endfunction

  // per-cycle checks on the outputs
  task automatic check_ports();
    bit held;
    bit same;
    if (!armed)
      return;

    if (!prev_rst_n && fetch_ready)
      error("fetch_ready high while the reset is in effect");
    if (!prev_rst_n && hop_valid)
      error("hop_valid high while the reset is in effect");
    if (cycle == first_access_cycle && !fetch_ready)
      error("fetch_ready low in the first cycle after the reset");

    if (hop_valid || hop_ready || !prev_rst_n)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (quiet_cycles >= QUIET_LIMIT)
      check_quiet();

    if (empty_window != NONE) begin
      if (hop_valid) begin
        empty_windows_checked++;
        if (empty_ready_low == cycle - accept_cycle[empty_window])
          empty_windows_low++;
        empty_window = NONE;
      end else if (cut_applied(empty_target, cycle))
        empty_window = NONE;
      else if (cycle >= empty_deadline) begin
        error($sformatf("hop_valid still low %0d cycles after window %0d was accepted into an empty unit with no packet unanswered, hop_ready low in %0d of the %0d cycles from its transfer\n  next expected %s",
                        cycle - 1 - accept_cycle[empty_window], empty_window, empty_ready_low, cycle - accept_cycle[empty_window],
                        expect_text(empty_target)));
        empty_window = NONE;
      end
    end

    held = prev_valid && !prev_ready && !prev_redirect && prev_rst_n;
    same = prev_valid && !prev_ready && hop_valid && hop_type == prev_type && hop_lane_valid == prev_lane_valid &&
           hop_len == prev_len && hop_flags == prev_flags && hop_op == prev_op;
    if (held && !same)
      error($sformatf("presented entry changed before it was taken\n  was: type %0d, lanes %b, len %h, flags %h\n  now %s",
                      prev_type, prev_lane_valid, prev_len, prev_flags, presented_text()));
    if (hop_valid) begin
      if (!same)
        present_start = cycle;
      void'(match_presented(cycle, 1'b0));
    end
  endtask

  // stimulus
  task automatic start_record();
    logic [3:0] kind;
    logic [3:0] flags;
    bit back_to_back;
    kind = stim_kind(record);
    flags = stim_flags(record);
    back_to_back = kind == STIM_REDIRECT && record > 0 && stim_kind(record - 1) == STIM_REDIRECT;
    gap_left = 0;
    offer_redirect = NONE;
    offer_with_ready = 1'b0;
    offer_reset = NONE;

    case (kind)
      STIM_FETCH: begin
        offer_record = record;
        if (flags[0] && stim_kind(record + 1) == STIM_RESET) begin
          offer_reset = record + 1;
          offer_with_ready = 1'b1;
        end else if (flags[0]) begin
          if (stim_kind(record + 1) != STIM_REDIRECT) begin
            error($sformatf("stimulus record %0d is linked to a record that is neither a redirect nor a reset", record));
            return;
          end
          offer_redirect = record + 1;
        end
        state = DRIVE_OFFER;
      end
      STIM_REDIRECT: begin
        if (flags[0] && stim_kind(record + 1) == STIM_FETCH) begin
          offer_record = record + 1;
          offer_redirect = record;
          offer_with_ready = 1'b1;
          if (stim_flags(record + 1)[0]) begin
            error($sformatf("stimulus record %0d links a fetch between two redirects", record + 1));
            return;
          end
          state = DRIVE_OFFER;
        end else if (flags[0] && stim_kind(record + 1) == STIM_GAP) begin
          gap_redirect = record;
          record = record + 1;
          gap_left = stim_count_field(record);
          state = DRIVE_GAP;
        end else if (flags[0]) begin
          error($sformatf("stimulus record %0d is linked to a record of kind %0d", record, stim_kind(record + 1)));
          return;
        end else begin
          redirect_record = record;
          state = DRIVE_REDIRECT;
          if (after_reset)
            gap_left = 1;
        end
      end
      STIM_GAP: begin
        gap_left = stim_count_field(record);
        state = DRIVE_GAP;
      end
      STIM_RESET:
        open_reset(record, 1'b1);
      STIM_DRAIN: begin
        drain_record = record;
        state = DRIVE_DRAIN;
      end
      default: begin
        linger_left = LINGER_CYCLES;
        state = DRIVE_END;
      end
    endcase

    // redirects back to back go out in consecutive cycles, so that a burst falls inside one stall
    if (kind == STIM_FETCH || kind == STIM_REDIRECT && !flags[0]) begin
      if (after_reset && state == DRIVE_OFFER)
        first_access_cycle = cycle + 1;
      else if (gaps_on && !previous_linked && !after_reset && !back_to_back)
        gap_left = random_gap();
    end
    if (kind == STIM_REDIRECT && flags[0] && after_reset && state == DRIVE_OFFER)
      first_access_cycle = cycle + 1;
    after_reset = 1'b0;
  endtask

  // a reset record with the redirects linked to it, and a random stall of hop_ready ahead of it
  function automatic void open_reset(int index, bit with_hold);
    logic [3:0] flags;
    flags = stim_flags(index);
    reset_record = index;
    reset_length = stim_count_field(index);
    if (reset_length < 1)
      reset_length = 1;
    reset_first_edge = flags[0] && flags[1];
    reset_redirect_count = 0;
    if (flags[0])
      for (int later = index + 1; later < stim_count && stim_kind(later) == STIM_REDIRECT; later++) begin
        reset_redirect[reset_redirect_count] = later;
        reset_redirect_count++;
        if (!stim_flags(later)[0] || reset_redirect_count == 8)
          break;
      end
    if (reset_length < reset_redirect_count + (reset_first_edge ? 0 : 1))
      reset_length = reset_redirect_count + (reset_first_edge ? 0 : 1);
    reset_left = reset_length;
    reset_redirect_next = 0;
    hold_left = ready_high || !with_hold ? 0 : 1 + random_below(6);
    state = hold_left > 0 ? DRIVE_HOLD : DRIVE_RESET;
  endfunction

  function automatic int random_gap();
    int draw;
    draw = random_below(64);
    if (draw < 40)
      return 0;
    if (draw < 62)
      return 1 + random_below(3);
    return 4 + random_below(16);
  endfunction

  function automatic void finish_record(int next_record);
    previous_linked = stim_flags(next_record - 1)[0];
    record = next_record;
    state = DRIVE_NEXT;
  endfunction

  task automatic drive();
    redir_valid = 1'b0;
    fetch_valid = 1'b0;
    fetch_at_reset = 1'b0;
    rst_n = 1'b1;

    for (int step = 0; step < 8 && state == DRIVE_NEXT && !failed; step++)
      start_record();
    in_reset_phase = state == DRIVE_HOLD || state == DRIVE_RESET;

    case (state)
      DRIVE_OFFER: begin
        if (gap_left > 0)
          gap_left--;
        else if (!offer_with_ready || fetch_ready) begin
          fetch_valid = 1'b1;
          fetch_type = stim[offer_record][249];
          fetch_addr = stim[offer_record][239:192];
          fetch_data = stim[offer_record][127:0];
          if (fetch_ready && offer_redirect != NONE) begin
            redir_valid = 1'b1;
            redir_addr = stim[offer_redirect][239:192];
            apply_cycle[offer_redirect] = cycle;
          end
          // fetch_ready comes from a register, so rst_n can fall in the cycle of the transfer
          if (offer_reset != NONE) begin
            fetch_at_reset = 1'b1;
            open_reset(offer_reset, 1'b0);
            in_reset_phase = 1'b1;
            reset_cycle();
          end
        end
      end
      DRIVE_REDIRECT: begin
        if (gap_left > 0)
          gap_left--;
        else begin
          redir_valid = 1'b1;
          redir_addr = stim[redirect_record][239:192];
          apply_cycle[redirect_record] = cycle;
          finish_record(redirect_record + 1);
        end
      end
      DRIVE_GAP: begin
        if (gap_redirect != NONE) begin
          redir_valid = 1'b1;
          redir_addr = stim[gap_redirect][239:192];
          apply_cycle[gap_redirect] = cycle;
          gap_redirect = NONE;
        end
        if (gap_left > 0)
          gap_left--;
        if (gap_left == 0)
          finish_record(record + 1);
      end
      DRIVE_HOLD: begin
        hold_left--;
        if (hold_left == 0)
          state = DRIVE_RESET;
      end
      DRIVE_RESET:
        reset_cycle();
      DRIVE_DRAIN: begin
        if (drained(drain_record, cycle))
          finish_record(drain_record + 1);
      end
      DRIVE_END: begin
        if (!drained(stim_count, cycle))
          linger_left = LINGER_CYCLES;
        else if (linger_left > 0)
          linger_left--;
        else
          state = DRIVE_DONE;
      end
      default: ;
    endcase

    case (ready_pattern)
      READY_HIGH: hop_ready = 1'b1;
      READY_RANDOM: hop_ready = backpressure();
      default: hop_ready = in_reset_phase ? 1'b0 : ready_level;
    endcase
  endtask

  task automatic reset_cycle();
    rst_n = 1'b0;
    if (reset_left == reset_length)
      apply_cycle[reset_record] = cycle;
    // redirects go out in the last cycles of the reset, or from its first cycle on
    if (reset_redirect_next < reset_redirect_count &&
        (reset_first_edge ? reset_length - reset_left == reset_redirect_next
                          : reset_left <= reset_redirect_count - reset_redirect_next)) begin
      redir_valid = 1'b1;
      redir_addr = stim[reset_redirect[reset_redirect_next]][239:192];
      apply_cycle[reset_redirect[reset_redirect_next]] = cycle;
      reset_redirect_next++;
    end
    reset_left--;
    if (reset_left == 0) begin
      finish_record(reset_record + 1 + reset_redirect_count);
      previous_linked = 1'b0;
      after_reset = 1'b1;
    end
  endtask

  function automatic bit backpressure();
    if (in_reset_phase)
      return 1'b0;
    if (phase_left == 0) begin
      phase_left = 100 + random_below(300);
      drop_percent = random_below(4) == 0 ? 50 : 12;
    end
    phase_left--;
    if (drop_left > 0) begin
      drop_left--;
      return 1'b0;
    end
    if (random_below(80) == 0) begin
      drop_left = 8 + random_below(48);
      return 1'b0;
    end
    return random_below(100) >= drop_percent;
  endfunction

  // issue stage that raises hop_ready only after it has seen hop_valid for a while
  task automatic follow_valid();
    if (ready_pattern != READY_WAIT && ready_pattern != READY_LATE)
      return;
    if (in_reset_phase || !rst_n) begin
      ready_level = 1'b0;
      ready_wait_left = draw_wait();
    end else if (hop_ready && hop_valid) begin
      ready_takes_left--;
      if (ready_takes_left <= 0) begin
        ready_level = 1'b0;
        ready_wait_left = draw_wait();
      end
    end else if (!hop_ready && hop_valid) begin
      ready_wait_left--;
      if (ready_wait_left <= 0) begin
        ready_level = 1'b1;
        ready_takes_left = draw_takes();
      end
    end
  endtask

  function automatic int draw_wait();
    if (ready_pattern == READY_LATE)
      return 24 + random_below(160);
    return 1 + random_below(6);
  endfunction

  function automatic int draw_takes();
    if (ready_pattern == READY_LATE)
      return 1 + random_below(24);
    return random_below(3) == 0 ? 2 + random_below(3) : 1;
  endfunction

  // with the unit empty and no packet unanswered, a window's first instruction must be presented
  // within the latency limit whatever hop_ready does
  function automatic void arm_empty_check();
    int index;
    if (empty_window != NONE || outstanding_packets != 0 || !drained(offer_record, cycle))
      return;
    index = skip_dead(expect_next, cycle);
    if (index >= expect_count || expect_kind(index) != EXPECT_INSTRUCTION || expect_owner(index) != offer_record)
      return;
    empty_window = offer_record;
    empty_target = index;
    empty_deadline = cycle + 1 + (latency_limit != NONE ? latency_limit : SPEC_LATENCY);
    empty_ready_low = 0;
  endfunction

  // redirects that arrive while hop_ready stays low behind a presented entry
  function automatic void count_stall_redirects();
    if (!rst_n || hop_ready) begin
      stall_open = 1'b0;
      stall_redirects = 0;
      return;
    end
    if (hop_valid)
      stall_open = 1'b1;
    if (stall_open && redir_valid) begin
      stall_redirects++;
      if (stall_redirects > stall_redirects_case)
        stall_redirects_case = stall_redirects;
    end
  endfunction

  // transfers at the end of the cycle
  task automatic account();
    if (hop_valid && hop_ready && armed && !failed) begin
      void'(match_presented(cycle, 1'b1));
      last_progress = cycle;
    end

    if (trace && redir_valid)
      $display("trace: cycle %0d redirect %0d", cycle, redirect_index());
    if (trace && !rst_n && prev_rst_n)
      $display("trace: cycle %0d reset %0d", cycle, reset_record);
    if (fetch_valid && fetch_ready) begin
      if (trace)
        $display("trace: cycle %0d fetch %0d", cycle, offer_record);
      accept_cycle[offer_record] = cycle;
      if (fetch_type)
        outstanding_packets++;
      else begin
        arm_empty_check();
        window_counted[offer_record] = outstanding_packets == 0;
        windows_accepted++;
        if (first_window_cycle == NONE)
          first_window_cycle = cycle;
        last_window_cycle = cycle;
      end
      last_progress = cycle;
      if (!fetch_at_reset)
        finish_record(offer_record + 1 + (offer_redirect > offer_record ? 1 : 0));
    end

    if (empty_window != NONE && !hop_ready)
      empty_ready_low++;
    count_stall_redirects();
    follow_valid();
    if (redir_valid) begin
      last_redirect_cycle = cycle;
      last_redirect_record = redirect_index();
    end

    if (!rst_n && prev_rst_n) begin
      int index;
      armed = 1'b1;
      empty_window = NONE;
      outstanding_packets = 0;
      last_progress = cycle;
      index = skip_dead(expect_next, cycle + 1);
      note_skipped(expect_next, index);
      expect_next = index;
      if (index < expect_count && expect_owner(index) < reset_record)
        error($sformatf("lost before the reset of stimulus record %0d: %s", reset_record, expect_text(index)));
    end
  endtask

  function automatic int redirect_index();
    for (int index = 0; index < stim_count; index++)
      if (apply_cycle[index] == cycle && stim_kind(index) == STIM_REDIRECT)
        return index;
    return NONE;
  endfunction

  // outputs change only on the rising edge, so none may follow the inputs driven here
  task automatic snapshot();
    snap_fetch_ready = fetch_ready;
    snap_valid = hop_valid;
    snap_type = hop_type;
    snap_lane_valid = hop_lane_valid;
    snap_len = hop_len;
    snap_flags = hop_flags;
    snap_op = hop_op;
  endtask

  task automatic check_settled();
    if (armed && (fetch_ready != snap_fetch_ready || hop_valid != snap_valid || hop_type != snap_type ||
                  hop_lane_valid != snap_lane_valid || hop_len != snap_len || hop_flags != snap_flags || hop_op != snap_op))
      error("an output changed between clock edges, after the inputs changed");
  endtask

  task automatic remember();
    prev_rst_n = rst_n;
    prev_valid = hop_valid;
    prev_ready = hop_ready;
    prev_redirect = redir_valid;
    prev_type = hop_type;
    prev_lane_valid = hop_lane_valid;
    prev_len = hop_len;
    prev_flags = hop_flags;
    prev_op = hop_op;
  endtask

  task automatic case_summary();
    int latency_case;
    int worst;
    int measured;
    latency_case = NONE;
    worst = NONE;
    measured = 0;
    for (int index = 0; index < stim_count; index++)
      if (window_counted[index] && !window_excluded[index] && window_latency[index] != NONE) begin
        measured++;
        if (window_latency[index] > latency_case) begin
          latency_case = window_latency[index];
          worst = index;
        end
      end
    if (latency_case > latency_max)
      latency_max = latency_case;
    latency_windows += measured;
    $display("case %s: %0d cycles, %0d stimulus and %0d expected records, %0d instructions and %0d responses taken, %0d cut",
             case_name, cycle - case_start, stim_count, expect_count, instructions_taken, responses_taken, skipped_records);
    if (ready_high && measured == 0)
      $display("case %s: no window without a packet ahead of it, so no latency", case_name);
    else if (ready_high)
      $display("case %s: latency at most %0d cycles over %0d windows, the longest at stimulus record %0d", case_name,
               latency_case, measured, worst);
    if (ready_high && latency_limit != NONE && latency_case > latency_limit)
      error($sformatf("latency of %0d cycles at stimulus record %0d, over the limit of %0d", latency_case, worst,
                      latency_limit));

    $display("case %s: %0d windows into an empty unit presented in time, %0d of them with hop_ready low until then",
             case_name, empty_windows_checked - empty_checked_before, empty_windows_low - empty_low_before);
    if (!ready_high)
      $display("case %s: at most %0d redirects in one stall of hop_ready, %0d back to back in the stimulus", case_name,
               stall_redirects_case, redirect_burst);
    if (stall_redirects_needed != NONE && redirect_burst >= stall_redirects_needed) begin
      stall_case_seen = 1'b1;
      if (stall_redirects_case < stall_redirects_needed)
        error($sformatf("only %0d redirects fell in one stall of hop_ready, %0d needed", stall_redirects_case,
                        stall_redirects_needed));
    end
  endtask

  task automatic run_case();
    case_start = cycle;
    last_progress = cycle;
    expect_next = 0;
    record = 0;
    state = DRIVE_NEXT;
    previous_linked = 1'b0;
    after_reset = 1'b0;
    first_access_cycle = NONE;
    outstanding_packets = 0;
    instructions_taken = 0;
    responses_taken = 0;
    skipped_records = 0;
    stall_open = 1'b0;
    stall_redirects = 0;
    stall_redirects_case = 0;
    last_redirect_cycle = NONE;
    last_redirect_record = NONE;
    empty_window = NONE;
    empty_checked_before = empty_windows_checked;
    empty_low_before = empty_windows_low;
    if (!load_case(case_name))
      return;
    $display("case %s: %0d stimulus and %0d expected records, limit %0d cycles", case_name, stim_count, expect_count, cycle_limit);

    while (state != DRIVE_DONE && !failed) begin
      @(negedge clk);
      cycle++;
      check_ports();
      snapshot();
      drive();
      #(period_ns / 4.0);
      check_settled();
      account();
      remember();
      if (cycle - case_start > cycle_limit || cycle - last_progress > STALL_LIMIT) begin
        error($sformatf("watchdog after %0d cycles, %0d without a transfer, at stimulus record %0d in state %s",
                        cycle - case_start, cycle - last_progress, record, state.name()));
        $display("  next expected %s", expect_text(skip_dead(expect_next, cycle)));
      end
    end
    if (!failed)
      case_summary();
  endtask

  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int start;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gaps_on));
    void'($value$plusargs("ready=%s", ready_name));
    if (ready_name == "high")
      ready_pattern = READY_HIGH;
    else if (ready_name == "wait")
      ready_pattern = READY_WAIT;
    else if (ready_name == "late")
      ready_pattern = READY_LATE;
    else if (ready_name != "random")
      error($sformatf("unknown +ready=%s", ready_name));
    ready_high = ready_pattern == READY_HIGH;
    void'($value$plusargs("stall_redirects=%d", stall_redirects_needed));
    if ($test$plusargs("rate"))
      rate_figure = 1'b1;
    if ($value$plusargs("min_rate=%f", rate_limit)) begin
      rate_figure = 1'b1;
      rate_checked = 1'b1;
    end
    if ($test$plusargs("trace"))
      trace = 1'b1;
    void'($value$plusargs("latency=%d", latency_limit));
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'hbf58476d1ce4e5b9;
    if (random_state == 0)
      random_state = 1;
    if (!$value$plusargs("case=%s", case_list))
      error("no +case=NAME given");

    start = 0;
    for (int position = 0; position <= case_list.len() && !failed; position++)
      if (position == case_list.len() || case_list[position] == ",") begin
        case_name = case_list.substr(start, position - 1);
        start = position + 1;
        if (case_name.len() > 0)
          run_case();
      end

    if (!failed && rate_figure) begin
      real rate;
      if (windows_accepted < 2)
        error("no window stream to measure the rate on");
      else begin
        rate = real'(windows_accepted) / real'(last_window_cycle - first_window_cycle + 1);
        $display("FIGURE window_rate %0.4f", rate);
        if (rate_checked && rate < rate_limit)
          error($sformatf("window rate %0.4f, %0d windows in %0d cycles, under the limit of %0.4f", rate,
                          windows_accepted, last_window_cycle - first_window_cycle + 1, rate_limit));
      end
    end
    if (!failed && ready_high) begin
      if (latency_windows == 0)
        error("no window to measure the latency on");
      else
        $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (!failed && stall_redirects_needed != NONE && !stall_case_seen)
      error($sformatf("no case of this run sends %0d redirects back to back", stall_redirects_needed));
    if (!failed && (ready_pattern == READY_WAIT || ready_pattern == READY_LATE) && empty_windows_low == 0)
      error("no window reached an empty unit while hop_ready was low");
    if (failed) begin
      if (error_count > 8)
        $display("%0d further errors not shown", error_count - 8);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
