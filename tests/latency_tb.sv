module idu_latency_tb;

  parameter int LANES = 4;

  localparam int NONE = -1;
  localparam int WINDOWS = 16384;
  localparam int ENTRIES = 262144;
  localparam int STALL_LIMIT = 400;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 20;
  localparam int LISTED_WINDOWS = 40;
  localparam real PERIOD_NS = 1.25;

  localparam logic [3:0] MODE_WRITE = 4'd2;
  localparam logic [3:0] MODE_READ = 4'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic fetch_type = 1'b0;
  logic [47:0] fetch_addr = '0;
  logic [127:0] fetch_data = '0;
  logic redir_valid = 1'b0;
  logic [47:0] redir_addr = '0;
  logic hop_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire fetch_ready;
  wire hop_valid;
  wire hop_type;
  wire [LANES-1:0] hop_lane_valid;
  wire [4*LANES-1:0] hop_len;
  wire [4*LANES-1:0] hop_flags;
  wire [128*LANES-1:0] hop_op;
  wire [7:0] scan_out;

  idu #(
    .LANES(LANES)
  ) dut (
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
  string case_file = "";
  int seed = 1;
  bit trace = 1'b0;
  int low_cycle [64];
  int low_count = 0;
  bit low_given = 1'b0;

  // expected entries in link order, instructions and responses
  bit entry_response [ENTRIES];
  int entry_length [ENTRIES];
  int entry_window [ENTRIES];
  int head = 0;
  int tail = 0;

  // windows, numbered in the order they are built
  int built = 0;
  int accepted = 0;
  int oldest_open = 0;
  logic [127:0] window_data [WINDOWS];
  logic [47:0] window_addr [WINDOWS];
  int length_base [WINDOWS];
  int owned [WINDOWS];
  int accept_cycle [WINDOWS];
  int shown [WINDOWS];
  int taken [WINDOWS];
  int latency [WINDOWS];
  int last_shown [WINDOWS];
  bit behind_packet [WINDOWS];
  bit ready_low_seen [WINDOWS];
  bit discarded [WINDOWS];
  int owned_length [ENTRIES];
  int lengths_used = 0;

  // stream being built: next line, first decoded byte, and an instruction that runs into the next window
  logic [43:0] stream_line = '0;
  int stream_offset = 0;
  logic [127:0] spill_bytes = '0;
  logic [127:0] instruction = '0;
  int spill_left = 0;
  int spill_length = 0;

  // link state
  int cycle = 0;
  int origin = NONE;
  int outstanding_packets = 0;
  int last_progress = 0;
  int error_count = 0;
  bit offer_window = 1'b0;
  bit offer_packet = 1'b0;
  int offer_index = NONE;
  logic [47:0] packet_addr = '0;
  logic [127:0] packet_data = '0;

  // previous cycle
  bit prev_rst_n = 1'b1;
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  bit prev_redirect = 1'b0;
  logic prev_type = 1'b0;
  logic [LANES-1:0] prev_lane_valid = '0;
  logic [4*LANES-1:0] prev_len = '0;
  logic [4*LANES-1:0] prev_flags = '0;
  logic [128*LANES-1:0] prev_op = '0;

  // random traffic
  longint unsigned random_state = 64'h9e3779b97f4a7c15;
  bit ready_random = 1'b0;
  bit ready_level = 1'b1;
  int ready_left = 0;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void error(string text);
    if (error_count < 10)
      $display("error: cycle %0d: %s", cycle - (origin == NONE ? 0 : origin), text);
    error_count++;
  endfunction

  function automatic int relative(int at);
    return origin == NONE ? at : at - origin;
  endfunction

  // instructions in 32-bit mode with d32 = 1, by length
  function automatic int pick_instruction(int style);
    int draw;
    int length;
    instruction = {random_next(), random_next(), random_next(), random_next()};
    case (style)
      0: draw = random_below(2);
      1: draw = random_below(7);
      2: draw = random_below(13);
      default: draw = 7 + random_below(6);
    endcase
    case (draw)
      0: begin instruction[7:0] = 8'h90; length = 1; end
      1: begin instruction[7:0] = 8'h41; length = 1; end
      2: begin instruction[15:0] = 16'hC801; length = 2; end
      3: begin instruction[15:0] = 16'hC031; length = 2; end
      4: begin instruction[15:0] = 16'hC083; length = 3; end
      5: begin instruction[23:0] = 24'hF8458B; length = 3; end
      6: begin instruction[23:0] = 24'hC1AF0F; length = 3; end
      7: begin instruction[15:0] = 16'hB866; length = 4; end
      8: begin instruction[7:0] = 8'hB8; length = 5; end
      9: begin instruction[7:0] = 8'h05; length = 5; end
      10: begin instruction[15:0] = 16'hC181; length = 6; end
      11: begin instruction[23:0] = 24'h24848B; length = 7; end
      default: begin instruction[23:0] = 24'h2484C7; length = 11; end
    endcase
    return length;
  endfunction

  function automatic void start_stream(logic [47:0] address);
    stream_line = address[47:4];
    stream_offset = address[3:0];
    spill_left = 0;
  endfunction

  // the next window of the stream; style NONE fills it with the one-byte instruction fill
  function automatic int build_window(int style, logic [7:0] fill);
    int index;
    int position;
    int length;
    if (built >= WINDOWS - 1 || lengths_used >= ENTRIES - 32) begin
      error($sformatf("more than %0d windows or %0d instructions, outside the bench's range", WINDOWS - 1, ENTRIES - 32));
      built = 0;
      lengths_used = 0;
    end
    index = built;
    built++;
    window_addr[index] = {stream_line, 4'h0};
    stream_line++;
    length_base[index] = lengths_used;
    owned[index] = 0;
    accept_cycle[index] = NONE;
    shown[index] = 0;
    taken[index] = 0;
    latency[index] = NONE;
    last_shown[index] = NONE;
    behind_packet[index] = 1'b0;
    ready_low_seen[index] = 1'b0;
    discarded[index] = 1'b0;
    window_data[index] = {16{8'hCC}};
    position = stream_offset;
    stream_offset = 0;

    // an instruction counts towards the window that holds its last byte
    if (spill_left > 0) begin
      for (int part = 0; part < spill_left; part++)
        window_data[index][8*part +: 8] = spill_bytes[8*part +: 8];
      position = spill_left;
      owned_length[lengths_used] = spill_length;
      lengths_used++;
      owned[index]++;
      spill_left = 0;
    end
    while (position < 16) begin
      if (style == NONE) begin
        instruction = {120'd0, fill};
        length = 1;
      end else
        length = pick_instruction(style);
      for (int part = 0; part < length; part++)
        if (position + part < 16)
          window_data[index][8*(position + part) +: 8] = instruction[8*part +: 8];
        else
          spill_bytes[8*(position + part - 16) +: 8] = instruction[8*part +: 8];
      if (position + length <= 16) begin
        owned_length[lengths_used] = length;
        lengths_used++;
        owned[index]++;
      end else begin
        spill_left = position + length - 16;
        spill_length = length;
      end
      position += length;
    end
    return index;
  endfunction

  function automatic void push_entry(bit response, int length, int window);
    if (tail >= ENTRIES) begin
      error($sformatf("more than %0d expected entries, outside the bench's range", ENTRIES));
      return;
    end
    entry_response[tail] = response;
    entry_length[tail] = length;
    entry_window[tail] = window;
    tail++;
  endfunction

  function automatic int valid_lanes();
    int lanes;
    lanes = 0;
    while (lanes < LANES && hop_lane_valid[lanes] === 1'b1)
      lanes++;
    for (int lane = lanes; lane < LANES; lane++)
      if (hop_lane_valid[lane] !== 1'b0)
        error($sformatf("lane %0d valid is %b above lane %0d", lane, hop_lane_valid[lane], lanes));
    return lanes;
  endfunction

  // start of the cycle: a new presentation is matched against the expected order
  task automatic observe();
    bit same;
    int lanes;
    int index;
    int window;
    same = prev_valid && !prev_ready && hop_valid && hop_type === prev_type && hop_lane_valid === prev_lane_valid &&
           hop_len === prev_len && hop_flags === prev_flags && hop_op === prev_op;
    if (prev_valid && !prev_ready && !prev_redirect && prev_rst_n && !same)
      error("presented entry changed before it was taken");
    if (!hop_valid || same && !prev_redirect)
      return;
    if (hop_type) begin
      if (head >= tail || !entry_response[head])
        error("a response where an instruction or nothing is expected");
      return;
    end
    lanes = valid_lanes();
    if (lanes == 0)
      error("a group with no valid lane");
    for (int lane = 0; lane < lanes; lane++) begin
      index = head + lane;
      if (index >= tail || entry_response[index]) begin
        error($sformatf("lane %0d holds an instruction where none is expected", lane));
        break;
      end
      if (hop_len[4*lane +: 4] !== 4'(entry_length[index])) begin
        error($sformatf("lane %0d length %0d, %0d expected, window %0d", lane, hop_len[4*lane +: 4],
                        entry_length[index], entry_window[index]));
        break;
      end
      if (!same) begin
        window = entry_window[index];
        shown[window]++;
        last_shown[window] = cycle;
        // latency runs from the edge that takes the window to the edge that puts the group on the outputs
        if (cycle - 1 - accept_cycle[window] > latency[window])
          latency[window] = cycle - 1 - accept_cycle[window];
      end
    end
    if (trace)
      $display("trace: cycle %0d shown %0d lanes from entry %0d", relative(cycle), lanes, head);
  endtask

  // end of the cycle: transfers, then the redirect
  task automatic account();
    int lanes;
    int write;
    if (hop_valid && hop_ready) begin
      if (hop_type) begin
        if (head < tail && entry_response[head]) begin
          head++;
          if (outstanding_packets > 0)
            outstanding_packets--;
        end
      end else begin
        lanes = valid_lanes();
        for (int lane = 0; lane < lanes && head < tail && !entry_response[head]; lane++) begin
          taken[entry_window[head]]++;
          head++;
        end
      end
      last_progress = cycle;
    end

    if (fetch_valid && fetch_ready) begin
      if (fetch_type) begin
        push_entry(1'b1, 0, NONE);
        outstanding_packets++;
        offer_packet = 1'b0;
      end else begin
        accept_cycle[offer_index] = cycle;
        behind_packet[offer_index] = outstanding_packets != 0;
        for (int part = 0; part < owned[offer_index]; part++)
          push_entry(1'b0, owned_length[length_base[offer_index] + part], offer_index);
        accepted = offer_index + 1;
        offer_window = 1'b0;
        if (trace)
          $display("trace: cycle %0d window %0d taken, %0d instructions", relative(cycle), offer_index, owned[offer_index]);
      end
      last_progress = cycle;
    end

    // hop_ready in the cycle in which the last group is first shown no longer matters to the window
    if (!hop_ready)
      for (int window = oldest_open; window < accepted; window++)
        if (shown[window] < owned[window])
          ready_low_seen[window] = 1'b1;

    // a redirect drops every instruction not yet taken and keeps the responses
    if (redir_valid) begin
      write = head;
      for (int index = head; index < tail; index++)
        if (entry_response[index]) begin
          entry_response[write] = 1'b1;
          entry_length[write] = 0;
          entry_window[write] = NONE;
          write++;
        end else
          discarded[entry_window[index]] = 1'b1;
      tail = write;
    end
    while (oldest_open < accepted && (shown[oldest_open] == owned[oldest_open] || discarded[oldest_open]))
      oldest_open++;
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

  function automatic bit ready_now();
    if (ready_random) begin
      if (ready_left == 0) begin
        ready_level = !ready_level;
        ready_left = ready_level ? 4 + random_below(80) : 1 + random_below(12);
      end
      ready_left--;
      return ready_level && random_below(40) != 0;
    end
    for (int index = 0; index < low_count; index++)
      if (origin != NONE && cycle - origin == low_cycle[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic begin_cycle();
    @(negedge clk);
    cycle++;
    observe();
    rst_n = 1'b1;
    redir_valid = 1'b0;
    fetch_valid = 1'b0;
    fetch_type = 1'b0;
    hop_ready = ready_now();
    if (offer_window) begin
      fetch_valid = 1'b1;
      fetch_addr = window_addr[offer_index];
      fetch_data = window_data[offer_index];
    end else if (offer_packet) begin
      fetch_valid = 1'b1;
      fetch_type = 1'b1;
      fetch_addr = packet_addr;
      fetch_data = packet_data;
    end
  endtask

  task automatic end_cycle();
    #(PERIOD_NS / 4.0);
    account();
    remember();
    if (cycle - last_progress > STALL_LIMIT && (head < tail || offer_window || offer_packet)) begin
      error($sformatf("no transfer for %0d cycles, %0d entries still expected", STALL_LIMIT, tail - head));
      last_progress = cycle;
    end
  endtask

  function automatic void redirect(logic [47:0] address);
    redir_valid = 1'b1;
    redir_addr = address;
    start_stream(address);
    if (origin == NONE)
      origin = cycle;
    if (trace)
      $display("trace: cycle %0d redirect to %012h", relative(cycle), address);
  endfunction

  function automatic void offer_next(int style, logic [7:0] fill);
    offer_index = build_window(style, fill);
    offer_window = 1'b1;
    fetch_valid = 1'b1;
    fetch_type = 1'b0;
    fetch_addr = window_addr[offer_index];
    fetch_data = window_data[offer_index];
  endfunction

  function automatic void offer_command(logic [3:0] command, logic [127:0] data);
    packet_addr = {44'd0, command};
    packet_data = data;
    offer_packet = 1'b1;
    fetch_valid = 1'b1;
    fetch_type = 1'b1;
    fetch_addr = packet_addr;
    fetch_data = packet_data;
  endfunction

  // case commands
  task automatic run_reset();
    for (int step = 0; step < RESET_CYCLES; step++) begin
      begin_cycle();
      rst_n = 1'b0;
      end_cycle();
    end
  endtask

  task automatic run_packet(logic [3:0] command, logic [127:0] data, bit wait_answer);
    begin_cycle();
    offer_command(command, data);
    end_cycle();
    while (offer_packet || wait_answer && head < tail) begin
      begin_cycle();
      end_cycle();
      if (error_count > 0)
        return;
    end
  endtask

  task automatic run_idle(int count);
    for (int step = 0; step < count; step++) begin
      begin_cycle();
      end_cycle();
    end
  endtask

  task automatic run_redirect(logic [47:0] address);
    begin_cycle();
    redirect(address);
    end_cycle();
  endtask

  task automatic run_windows(int count, logic [7:0] fill);
    for (int window = 0; window < count; window++) begin
      begin_cycle();
      if (!offer_window)
        offer_next(NONE, fill);
      end_cycle();
      while (offer_window) begin
        begin_cycle();
        end_cycle();
        if (error_count > 0)
          return;
      end
    end
  endtask

  // streams of mixed windows, ended by a redirect or by a mode read and a redirect
  task automatic run_random(int count);
    int stop;
    int windows_left;
    int gap_left;
    bit packet_next;
    int style;
    stop = cycle + count;
    style = 0;
    windows_left = 0;
    gap_left = 1;
    packet_next = 1'b0;
    ready_random = 1'b1;
    while (cycle < stop || offer_window || offer_packet) begin
      begin_cycle();
      if (offer_window || offer_packet)
        ;
      else if (windows_left > 0 && cycle < stop) begin
        if (random_below(100) < 12)
          ;
        else if (random_below(400) == 0) begin
          windows_left = 0;
          gap_left = 0;
        end else begin
          // styles come in runs, so that dense windows also arrive back to back
          if (random_below(6) == 0)
            style = random_below(4);
          offer_next(style, 8'h90);
          windows_left--;
          if (windows_left == 0) begin
            packet_next = random_below(10) < 3;
            gap_left = random_below(4) == 0 ? random_below(24) : 0;
          end
        end
      end else if (packet_next && cycle < stop) begin
        offer_command(MODE_READ, '0);
        packet_next = 1'b0;
      end else if (gap_left > 0)
        gap_left--;
      else if (cycle < stop) begin
        redirect(48'h100000 + 48'(random_below(65536)) * 48'd16 + 48'(random_below(16)));
        windows_left = 4 + random_below(60);
      end
      end_cycle();
      if (error_count > 0)
        return;
    end
  endtask

  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < SETTLE_CYCLES && error_count == 0) begin
      begin_cycle();
      end_cycle();
      if (head < tail)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic run_case();
    int file;
    int code;
    string word;
    string rest;
    int count;
    logic [127:0] value;
    logic [127:0] other;
    file = $fopen(case_file, "r");
    if (file == 0) begin
      error($sformatf("cannot open case file %s", case_file));
      return;
    end
    run_reset();
    while (error_count == 0) begin
      code = $fscanf(file, " %s", word);
      if (code != 1)
        break;
      if (word.substr(0, 0) == "#")
        code = $fgets(rest, file) > 0 ? 1 : 0;
      else if (word == "low") begin
        code = $fscanf(file, " %d", count);
        if (!low_given && code == 1 && low_count < 64) begin
          low_cycle[low_count] = count;
          low_count++;
        end
      end else if (word == "mode")
        code = $fscanf(file, " %h", value) == 1 ? 1 : 0;
      else if (word == "idle")
        code = $fscanf(file, " %d", count);
      else if (word == "redirect")
        code = $fscanf(file, " %h", value);
      else if (word == "windows")
        code = $fscanf(file, " %d %h", count, other) == 2 ? 1 : 0;
      else if (word == "packet")
        code = $fscanf(file, " %h %h", value, other) == 2 ? 1 : 0;
      else if (word == "random")
        code = $fscanf(file, " %d", count);
      else
        code = 0;
      if (code != 1) begin
        error($sformatf("case file %s: cannot read the command %s", case_file, word));
        break;
      end
      if (word == "mode")
        run_packet(MODE_WRITE, value, 1'b1);
      else if (word == "idle")
        run_idle(count);
      else if (word == "redirect")
        run_redirect(value[47:0]);
      else if (word == "windows")
        run_windows(count, other[7:0]);
      else if (word == "packet")
        run_packet(value[3:0], other, 1'b0);
      else if (word == "random")
        run_random(count);
    end
    $fclose(file);
    if (error_count == 0)
      drain();
    if (error_count == 0 && head < tail)
      error($sformatf("%0d entries never taken", tail - head));
  endtask

  task automatic summary();
    int worst;
    int worst_window;
    int qualified;
    int taken_windows;
    string cycles;
    string notes;
    worst = NONE;
    worst_window = NONE;
    qualified = 0;
    taken_windows = 0;
    cycles = "";
    for (int window = 0; window < accepted; window++) begin
      if (accept_cycle[window] == NONE)
        continue;
      taken_windows++;
      if (taken_windows <= LISTED_WINDOWS)
        cycles = {cycles, $sformatf(" %0d", relative(accept_cycle[window]))};
      if (trace) begin
        notes = "";
        if (behind_packet[window])
          notes = {notes, ", behind a packet"};
        if (ready_low_seen[window])
          notes = {notes, ", hop_ready low"};
        if (discarded[window])
          notes = {notes, ", discarded"};
        $display("trace: window %0d taken %0d, %0d instructions, last shown %0d, latency %0d%s", window,
                 relative(accept_cycle[window]), owned[window], relative(last_shown[window]), latency[window], notes);
      end
      if (owned[window] == 0 || taken[window] != owned[window] || discarded[window] || behind_packet[window] ||
          ready_low_seen[window])
        continue;
      qualified++;
      if (latency[window] >= worst) begin
        worst = latency[window];
        worst_window = window;
      end
    end
    if (taken_windows > LISTED_WINDOWS)
      cycles = {cycles, " ..."};
    if (worst_window == NONE)
      $display("RESULT lanes %0d worst none qualified 0 windows %0d", LANES, taken_windows);
    else
      $display("RESULT lanes %0d worst %0d taken %0d shown %0d qualified %0d windows %0d", LANES, worst,
               relative(accept_cycle[worst_window]), relative(last_shown[worst_window]), qualified, taken_windows);
    $display("TAKEN%s", cycles);
  endtask

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    string low_text;
    string low_part;
    int start;
    if (!$value$plusargs("case=%s", case_file))
      error("no +case=FILE given");
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($value$plusargs("low=%s", low_text)) begin
      low_given = 1'b1;
      start = 0;
      for (int position = 0; position <= low_text.len(); position++)
        if (position == low_text.len() || low_text[position] == ",") begin
          if (position > start && low_count < 64) begin
            low_part = low_text.substr(start, position - 1);
            low_cycle[low_count] = low_part.atoi();
            low_count++;
          end
          start = position + 1;
        end
    end
    random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed) * 64'hbf58476d1ce4e5b9;
    if (random_state == 0)
      random_state = 1;

    if (error_count == 0)
      run_case();
    if (error_count == 0)
      summary();
    if (error_count > 0)
      $display("LATENCY BENCH ERROR %0d", error_count);
    else
      $display("LATENCY BENCH DONE");
    $finish;
  end

endmodule
