// Partition testbench
`timescale 1ns/1ps

module spb_slice_tb;

  localparam int SLICE = 2;
  localparam int MAX_FRAMES = 512;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int MAX_ERRORS = 25;
  localparam logic [23:0] MAP_RESET = 24'hFAC688;
  localparam int MEMORY_ROWS = 8;

  // partition ports
  logic [1:0]  port_tvalid;
  logic [1:0]  port_tlast;
  logic [63:0] port_tdata;
  logic [27:0] port_tuser;
  logic [1:0]  port_tready;
  logic [1:0]  port_xoff;
  logic        clk_core;
  logic        rst_core_n;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [2:0]  slice_id;
  logic        xf_sync;
  logic [55:0] xp_out;
  logic [55:0] xp_in;
  logic [1:0]  hd_valid;
  logic [1:0]  hd_bad;
  logic [5:0]  hd_class;
  logic [11:0] hd_cells;
  logic [1:0]  adm_valid;
  logic [1:0]  adm_accept;
  logic        cd_valid;
  logic        cd_port;
  logic [2:0]  cd_class;
  logic        cd_first;
  logic        cd_last;
  logic [11:0] cd_len;
  logic        cd_err;
  logic [5:0]  cd_unused;
  logic        wr_valid;
  logic [10:0] wr_addr;
  logic [2:0]  wr_src;
  logic        rd_valid;
  logic [10:0] rd_addr;
  logic [63:0] rd_data;
  logic        lk_valid;
  logic        lk_we;
  logic [7:0]  lk_row;
  logic [31:0] lk_wdata;
  logic [31:0] lk_rdata;
  logic        cb_valid;
  logic [1:0]  cb_addr;
  logic [23:0] cb_data;
  logic [1:0]  xoff_req;

  spb_slice dut (
    .port_tvalid (port_tvalid),
    .port_tlast  (port_tlast),
    .port_tdata  (port_tdata),
    .port_tuser  (port_tuser),
    .port_tready (port_tready),
    .port_xoff   (port_xoff),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .slice_id    (slice_id),
    .xf_sync     (xf_sync),
    .xp_out      (xp_out),
    .xp_in       (xp_in),
    .hd_valid    (hd_valid),
    .hd_bad      (hd_bad),
    .hd_class    (hd_class),
    .hd_cells    (hd_cells),
    .adm_valid   (adm_valid),
    .adm_accept  (adm_accept),
    .cd_valid    (cd_valid),
    .cd_port     (cd_port),
    .cd_class    (cd_class),
    .cd_first    (cd_first),
    .cd_last     (cd_last),
    .cd_len      (cd_len),
    .cd_err      (cd_err),
    .cd_unused   (cd_unused),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_src      (wr_src),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .lk_valid    (lk_valid),
    .lk_we       (lk_we),
    .lk_row      (lk_row),
    .lk_wdata    (lk_wdata),
    .lk_rdata    (lk_rdata),
    .cb_valid    (cb_valid),
    .cb_addr     (cb_addr),
    .cb_data     (cb_data),
    .xoff_req    (xoff_req)
  );

  real period_ns;
  string test_name;
  int errors;
  int cycle;
  int unsigned seed;

  // frame records, one row a local port
  int f_stated [2][MAX_FRAMES];
  int f_beats [2][MAX_FRAMES];
  int f_gap [2][MAX_FRAMES];
  bit f_tagged [2][MAX_FRAMES];
  int f_pcp [2][MAX_FRAMES];
  bit f_accept [2][MAX_FRAMES];
  bit f_live [2][MAX_FRAMES];
  int f_class [2][MAX_FRAMES];
  int frame_count [2];
  int frames_sent [2];
  int frames_lost [2];
  int frames_dropped [2];

  // port drivers
  int next_frame [2];
  int cur_frame [2];
  int cur_beat [2];
  int gap_left [2];
  bit port_xfer [2];
  bit discard_pending [2];
  int discard_from;

  // class tables as the partition holds them
  logic [23:0] sh_map [2];
  logic [2:0] sh_default [2];

  // expected head requests and the answers to them
  int head_due [2][$];
  int head_frame [2][$];
  int answer_due [2][$];
  bit answer_accept [2][$];

  // expected cells, one queue a port
  int cell_frame [2][$];
  int cell_index [2][$];

  // cell on the lanes, checked byte by byte for eight cycles
  bit lane_busy;
  int lane_port;
  int lane_frame;
  int lane_cell;
  int lane_start;
  int cells_checked;

  // transpose frame strobe
  bit strobe_on;
  int strobe_first;
  int frames_seen;

  // reset state: cycles low so far and still to come, cycles high, strobe delay after the release
  int reset_age;
  int reset_left;
  int reset_delay;
  int high_cycles;
  logic [1:0] xoff_history [2];

  // cell store: the words of each bank's rows in use, the word each macro last read, and the rd_data due
  int unsigned memory_seed;
  logic [55:0] xp_history [16];
  logic [63:0] bank_word [8][MEMORY_ROWS];
  bit bank_known [8][MEMORY_ROWS];
  logic [63:0] held_word [8];
  bit held_known [8];
  int read_due [$];
  int read_bank [$];
  bit read_idle [$];
  logic [63:0] read_word [$];
  int words_written;
  int words_read;
  int idle_checks;

  // report an error
  function automatic void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int random(int range);
    return int'(next_random() % range);
  endfunction

  // frame content, with a VLAN tag in bytes 12 to 14 when tagged
  function automatic logic [7:0] frame_byte(int j, int f, int index);
    int unsigned mix;
    logic [7:0] value;
    mix = j * 32'h9E3779B1 ^ f * 32'h85EBCA77 ^ index * 32'hC2B2AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    value = mix[7:0];
    if (index == 12) value = f_tagged[j][f] ? 8'h81 : 8'h08;
    if (index == 13) value = 8'h00;
    if (index == 14 && f_tagged[j][f]) value = {3'(f_pcp[j][f]), 5'h05};
    return value;
  endfunction

  function automatic logic [31:0] frame_beat(int j, int f, int beat);
    logic [31:0] word;
    for (int b = 0; b < 4; b++) word[8*b +: 8] = frame_byte(j, f, 4 * beat + b);
    return word;
  endfunction

  function automatic bit length_bad(int stated);
    return stated < 64 || stated > 2048;
  endfunction

  // beats stored for a frame: up to its early tlast, or up to the cut after its stated length
  function automatic int stored_beats(int j, int f);
    int stated_beats;
    stated_beats = (f_stated[j][f] + 3) / 4;
    return f_beats[j][f] < stated_beats ? f_beats[j][f] : stated_beats;
  endfunction

  function automatic int stored_cells(int j, int f);
    return (stored_beats(j, f) + 15) / 16;
  endfunction

  // the beat whose taking sends the head request
  function automatic int request_beat(int j, int f);
    return f_beats[j][f] < 4 ? f_beats[j][f] - 1 : 3;
  endfunction

  function automatic void add_frame(int j, int stated, int beats, bit vlan, int pcp, int gap, bit accept);
    int f;
    f = frame_count[j];
    if (f >= MAX_FRAMES) begin
      error($sformatf("port %0d frame table full", j));
      return;
    end
    frame_count[j]++;
    f_stated[j][f] = stated;
    f_beats[j][f] = beats;
    f_tagged[j][f] = vlan;
    f_pcp[j][f] = pcp;
    f_gap[j][f] = gap;
    f_accept[j][f] = accept;
    f_live[j][f] = 0;
    f_class[j][f] = 0;
  endfunction

  // class of a frame from the tables as they stand at its request beat
  function automatic int frame_class(int j, int f);
    if (f_tagged[j][f] && f_beats[j][f] >= 4) return int'(sh_map[j][3 * f_pcp[j][f] +: 3]);
    return int'(sh_default[j]);
  endfunction

  // account a beat taken on local port j
  function automatic void take_beat(int j, int f, int b);
    bit last;
    last = b == f_beats[j][f] - 1;
    if (b == 0) f_live[j][f] = !discard_pending[j] && reset_age == 0;
    if (reset_age > 0) f_live[j][f] = 0;
    if (discard_pending[j]) begin
      if (last && cycle >= discard_from) discard_pending[j] = 0;
      return;
    end
    if (f_live[j][f] && b == request_beat(j, f)) begin
      f_class[j][f] = frame_class(j, f);
      head_due[j].push_back(cycle + 2);
      head_frame[j].push_back(f);
    end
  endfunction

  // drive local port j for the coming clock edge
  function automatic void drive_port(int j);
    int f;
    bit valid;
    if (port_xfer[j]) begin
      cur_beat[j]++;
      if (cur_beat[j] == f_beats[j][cur_frame[j]]) begin
        cur_frame[j] = -1;
        frames_sent[j]++;
      end
    end
    if (cur_frame[j] < 0 && next_frame[j] < frame_count[j]) begin
      cur_frame[j] = next_frame[j];
      next_frame[j]++;
      cur_beat[j] = 0;
      gap_left[j] = f_gap[j][cur_frame[j]];
    end
    f = cur_frame[j];
    valid = 0;
    if (f >= 0) begin
      if (port_tvalid[j] && !port_xfer[j]) valid = 1;
      else if (gap_left[j] > 0) gap_left[j]--;
      else valid = 1;
    end
    port_tvalid[j] = valid;
    if (valid) begin
      port_tdata[32*j +: 32] = frame_beat(j, f, cur_beat[j]);
      port_tlast[j] = cur_beat[j] == f_beats[j][f] - 1;
      port_tuser[14*j +: 14] = cur_beat[j] == 0 ? 14'(f_stated[j][f]) : 14'(next_random());
    end else begin
      port_tdata[32*j +: 32] = 32'(next_random());
      port_tlast[j] = cycle[0];
      port_tuser[14*j +: 14] = 14'(cycle);
    end
    port_xfer[j] = valid && port_tready[j];
    if (port_xfer[j]) take_beat(j, f, cur_beat[j]);
  endfunction

  // check the head requests of local port j and answer them five cycles later
  function automatic void check_heads(int j);
    int f;
    int cells;
    bit bad;
    if (hd_bad[j] && !hd_valid[j]) error($sformatf("hd_bad[%0d] high without a head request", j));
    if (head_due[j].size() > 0 && head_due[j][0] < cycle) begin
      error($sformatf("port %0d frame %0d: no head request in cycle %0d", j, head_frame[j][0], head_due[j][0]));
      void'(head_due[j].pop_front());
      void'(head_frame[j].pop_front());
    end
    if (!hd_valid[j]) return;
    if (head_due[j].size() == 0 || head_due[j][0] != cycle) begin
      error($sformatf("port %0d: unexpected head request", j));
      return;
    end
    f = head_frame[j].pop_front();
    void'(head_due[j].pop_front());
    bad = length_bad(f_stated[j][f]);
    cells = bad ? 0 : (f_stated[j][f] + 63) / 64;
    if (hd_bad[j] != bad || int'(hd_cells[6*j +: 6]) != cells || (!bad && int'(hd_class[3*j +: 3]) != f_class[j][f])) begin
      error($sformatf("port %0d frame %0d head bad %0d cells %0d class %0d, expected %0d %0d %0d", j, f, hd_bad[j],
                      hd_cells[6*j +: 6], hd_class[3*j +: 3], bad, cells, f_class[j][f]));
    end
    answer_due[j].push_back(cycle + 5);
    answer_accept[j].push_back(f_accept[j][f] && !bad);
    if (f_accept[j][f] && !bad) begin
      for (int c = 0; c < stored_cells(j, f); c++) begin
        cell_frame[j].push_back(f);
        cell_index[j].push_back(c);
      end
    end else begin
      frames_dropped[j]++;
    end
  endfunction

  // drive the answers due in this cycle
  function automatic void drive_answers();
    for (int j = 0; j < 2; j++) begin
      adm_valid[j] = 0;
      adm_accept[j] = 0;
      if (answer_due[j].size() > 0 && answer_due[j][0] == cycle) begin
        void'(answer_due[j].pop_front());
        adm_valid[j] = 1;
        adm_accept[j] = answer_accept[j].pop_front();
      end
    end
  endfunction

  // the descriptor of a cell, at the first cycle of its transpose frame
  function automatic void check_descriptor();
    int j;
    int f;
    int c;
    int cells;
    int length;
    bit last;
    bit err;
    int unused;
    bit frame_start;
    frame_start = strobe_on && cycle >= strobe_first + 2 && (cycle - strobe_first - 2) % 8 == 0;
    if (frame_start) frames_seen++;
    if (!cd_valid) return;
    if (!frame_start) begin
      error("cd_valid outside the first cycle of a transpose frame");
      return;
    end
    if (frames_seen == 1) error("cd_valid in the first transpose frame after a reset");
    j = int'(cd_port);
    if (cell_frame[j].size() == 0) begin
      error($sformatf("port %0d sent a cell it does not hold", j));
      return;
    end
    f = cell_frame[j].pop_front();
    c = cell_index[j].pop_front();
    cells = stored_cells(j, f);
    last = c == cells - 1;
    err = f_beats[j][f] != (f_stated[j][f] + 3) / 4;
    length = f_beats[j][f] < (f_stated[j][f] + 3) / 4 ? 4 * f_beats[j][f] : f_stated[j][f];
    unused = (f_stated[j][f] + 63) / 64 - cells;
    if (int'(cd_class) != f_class[j][f] || cd_first != (c == 0) || cd_last != last || cd_err != (last && err) ||
        int'(cd_len) != (last ? length : 0) || int'(cd_unused) != (last ? unused : 0)) begin
      error($sformatf("port %0d frame %0d cell %0d: class %0d first %0d last %0d err %0d len %0d unused %0d, expected %0d %0d %0d %0d %0d %0d",
                      j, f, c, cd_class, cd_first, cd_last, cd_err, cd_len, cd_unused, f_class[j][f], c == 0, last,
                      last && err, last ? length : 0, last ? unused : 0));
    end
    lane_busy = 1;
    lane_port = j;
    lane_frame = f;
    lane_cell = c;
    lane_start = cycle;
    cells_checked++;
  endfunction

  // byte 8k+t of the cell goes to partition k on lane (k - SLICE - 1) mod 8 in cycle F+t+1
  function automatic void check_lanes();
    int t;
    int index;
    int lane;
    if (!lane_busy || cycle == lane_start) return;
    t = cycle - lane_start - 1;
    for (int k = 0; k < 8; k++) begin
      if (k == SLICE) continue;
      lane = (k - SLICE - 1 + 8) % 8;
      index = 64 * lane_cell + 8 * k + t;
      if (index < 4 * stored_beats(lane_port, lane_frame) &&
          xp_out[8*lane +: 8] !== frame_byte(lane_port, lane_frame, index)) begin
        error($sformatf("port %0d frame %0d cell %0d byte %0d on lane %0d is %h, expected %h", lane_port, lane_frame,
                        lane_cell, index, lane, xp_out[8*lane +: 8], frame_byte(lane_port, lane_frame, index)));
        lane_busy = 0;
        return;
      end
    end
    if (t == 7) lane_busy = 0;
  endfunction

  // everything the partition shows from the second cycle of a reset
  function automatic void check_in_reset();
    if (port_tready !== 2'b00 || port_xoff !== 2'b00 || hd_valid !== 2'b00 || cd_valid !== 1'b0) begin
      error($sformatf("port_tready %b port_xoff %b hd_valid %b cd_valid %b in reset", port_tready, port_xoff,
                      hd_valid, cd_valid));
    end
  endfunction

  // port_xoff follows xoff_req two cycles later
  function automatic void drive_xoff();
    if (high_cycles >= 4 && port_xoff !== xoff_history[1]) begin
      error($sformatf("port_xoff %b, xoff_req two cycles before %b", port_xoff, xoff_history[1]));
    end
    if (random(16) == 0) xoff_req = 2'(next_random());
    xoff_history[1] = xoff_history[0];
    xoff_history[0] = xoff_req;
  endfunction

  // Assert rst_core_n for the cycle under way. Everything held or in flight is lost, and each port
  // discards up to its first tlast taken after this cycle.
  function automatic void start_reset(int length, int delay);
    rst_core_n = 0;
    reset_age = 1;
    reset_left = length - 1;
    reset_delay = delay;
    high_cycles = 0;
    strobe_on = 0;
    xf_sync = 0;
    adm_valid = '0;
    adm_accept = '0;
    discard_from = cycle + 1;
    lane_busy = 0;
    for (int j = 0; j < 2; j++) begin
      head_due[j].delete();
      head_frame[j].delete();
      answer_due[j].delete();
      answer_accept[j].delete();
      frames_lost[j] += cell_frame[j].size();
      cell_frame[j].delete();
      cell_index[j].delete();
      discard_pending[j] = 1;
      if (cur_frame[j] >= 0) f_live[j][cur_frame[j]] = 0;
      sh_map[j] = MAP_RESET;
      sh_default[j] = 3'd0;
    end
  endfunction

  // hold or release rst_core_n for the coming cycle, the strobe starting reset_delay cycles after release
  function automatic void drive_reset();
    if (reset_left > 0) begin
      reset_left--;
      reset_age++;
      high_cycles = 0;
    end else if (!rst_core_n) begin
      rst_core_n = 1;
      reset_age = 0;
      high_cycles = 1;
      strobe_first = cycle + reset_delay;
      strobe_on = 1;
      frames_seen = 0;
    end else begin
      high_cycles++;
    end
  endfunction

  // Commands to the cell store draw from a stream of their own, so the frame traffic does not depend on them.
  function automatic int memory_random(int range);
    memory_seed = memory_seed ^ (memory_seed << 13);
    memory_seed = memory_seed ^ (memory_seed >> 17);
    memory_seed = memory_seed ^ (memory_seed << 5);
    return int'(memory_seed % range);
  endfunction

  function automatic logic [7:0] memory_row(int index);
    return 8'(33 * index);
  endfunction

  // the word of source partition i collected in frame F, bytes 0 to 7 from xp_in in F+2 to F+9
  function automatic logic [63:0] collected_word(int frame, int source);
    int lane;
    logic [63:0] word;
    lane = (SLICE - 1 - source + 8) % 8;
    for (int t = 0; t < 8; t++) word[8*t +: 8] = xp_history[(frame + 2 + t) % 16][8*lane +: 8];
    return word;
  endfunction

  // compare rd_data with the word due in this cycle
  function automatic void check_read();
    int bank;
    logic [63:0] word;
    bit idle;
    while (read_due.size() > 0 && read_due[0] <= cycle) begin
      bank = read_bank.pop_front();
      word = read_word.pop_front();
      idle = read_idle.pop_front();
      if (read_due.pop_front() != cycle) continue;
      // bank enabled without a command (specification, Memories)
      if (rd_data !== word && idle) begin
        error($sformatf("rd_data %h from bank %0d, which no command named, expected the word it last read %h",
                        rd_data, bank, word));
      end else if (rd_data !== word) begin
        error($sformatf("rd_data %h read from bank %0d, expected %h", rd_data, bank, word));
      end
    end
  endfunction

  // A bank's macro is clocked by its own commands alone, so it keeps the word it last read until its next
  // command. rd_data shows that word three cycles after any cycle whose rd_addr names the bank, read or not,
  // and the bench judges it there although the interface description leaves rd_data undefined. A bank
  // enabled without a command shows the word at rd_addr's row instead. A write leaves the word unknown,
  // because macro models differ in what they return then.
  function automatic void drive_memory();
    int frame;
    int source;
    int write_bank;
    int bank;
    int row;
    bit issue;
    check_read();
    xp_history[cycle % 16] = xp_in;
    wr_valid = 0;
    rd_valid = 0;
    wr_addr = 11'(memory_random(2048));
    wr_src = 3'(memory_random(8));
    rd_addr = 11'(memory_random(2048));
    write_bank = -1;

    // Send no command from the first cycle of a reset to the first cycle after it, so every command
    // sent reaches the macros.
    issue = reset_age == 0 && high_cycles >= 2;

    // write source i's word of frame F in F+10+i, as the spine does
    source = ((cycle - strobe_first - 12) % 8 + 8) % 8;
    frame = cycle - 10 - source;
    if (issue && strobe_on && frame >= strobe_first + 2 && source != SLICE && memory_random(2) == 0) begin
      write_bank = memory_random(8);
      row = memory_random(MEMORY_ROWS);
      wr_valid = 1;
      wr_addr = {3'(write_bank), memory_row(row)};
      wr_src = 3'(source);
      bank_word[write_bank][row] = collected_word(frame, source);
      bank_known[write_bank][row] = 1;
      held_known[write_bank] = 0;
      words_written++;
    end

    // read a row written before, in another bank than the write
    bank = memory_random(8);
    row = memory_random(MEMORY_ROWS);
    if (issue && bank != write_bank && bank_known[bank][row] && memory_random(2) == 0) begin
      rd_valid = 1;
      rd_addr = {3'(bank), memory_row(row)};
      held_word[bank] = bank_word[bank][row];
      held_known[bank] = 1;
      words_read++;
      read_due.push_back(cycle + 3);
      read_bank.push_back(bank);
      read_idle.push_back(0);
      read_word.push_back(bank_word[bank][row]);
      return;
    end

    // without a read, name a bank and row that a stray enable would show
    rd_addr = {3'(bank), memory_row(row)};
    if (!held_known[bank]) return;
    if (bank_known[bank][row] && bank_word[bank][row] != held_word[bank]) idle_checks++;
    read_due.push_back(cycle + 3);
    read_bank.push_back(bank);
    read_idle.push_back(1);
    read_word.push_back(held_word[bank]);
  endfunction

  // One cycle of the bench, at the falling edge. A run that starts every variable at 1 sees a falling
  // edge at time 0, before the bench has set itself up, so that edge is skipped.
  always @(negedge clk_core) begin
    if ($realtime > 0) begin
      drive_reset();
      if (reset_age >= 2) begin
        check_in_reset();
      end else if (reset_age == 0) begin
        for (int j = 0; j < 2; j++) check_heads(j);
        check_descriptor();
        check_lanes();
      end
      drive_answers();
      xf_sync = strobe_on && cycle >= strobe_first && (cycle - strobe_first) % 8 == 0;
      drive_xoff();
      xp_in = {next_random(), 24'(next_random())};
      for (int j = 0; j < 2; j++) drive_port(j);
      drive_memory();
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    clk_core = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clk_core period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // watchdog
  initial begin
    #1;
    wait (cycle >= WATCHDOG_CYCLES);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Hold rst_core_n low for length cycles, from this cycle if now is set and else from the next, and start
  // the strobe delay cycles after the release. The bench's falling-edge work for the cycle is done by then.
  task automatic pulse_reset(int length, int delay, bit now);
    if (!now) begin
      @(negedge clk_core);
      #0.02;
    end
    start_reset(length, delay);
    while (!rst_core_n) @(negedge clk_core);
  endtask

  // write a class table: cb_* for one cycle, the table is written at the end of the next
  task automatic write_table(int j, bit is_default, logic [23:0] value);
    @(negedge clk_core);
    #0.01;
    cb_valid = 1;
    cb_addr = {1'(j), is_default};
    cb_data = value;
    @(negedge clk_core);
    #0.01;
    cb_valid = 0;
    cb_data = 24'(next_random());
    if (is_default) sh_default[j] = value[2:0];
    else sh_map[j] = value;
    wait_cycles(2);
  endtask

  function automatic bit ports_idle();
    for (int j = 0; j < 2; j++) begin
      if (cur_frame[j] >= 0 || next_frame[j] < frame_count[j]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    while (!ports_idle() && cycle - start < 20000) @(negedge clk_core);
    if (!ports_idle()) error("ports never went idle");
  endtask

  // a frame on each port that the discard after a reset takes
  function automatic void add_flush();
    for (int j = 0; j < 2; j++) add_frame(j, 64, 1, 0, 0, 0, 0);
  endfunction

  // Class tables of both ports, each entry and default class away from the reset value.
  task automatic program_tables();
    write_table(0, 0, 24'h1A_C6_2F);
    write_table(0, 1, 24'd5);
    write_table(1, 0, 24'h35_39_4E);
    write_table(1, 1, 24'd6);
  endtask

  // Frames of every shape on both ports: legal lengths, early and late tlast, illegal lengths, short
  // frames, tagged and untagged, with a tenth of the legal heads dropped.
  task automatic add_mixed(int count);
    int stated;
    int beats;
    int shape;
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < 2; j++) begin
        shape = random(20);
        stated = 64 + random(700);
        beats = (stated + 3) / 4;
        if (shape == 0) beats = 1 + random(beats - 1);
        if (shape == 1) beats = beats + 1 + random(20);
        if (shape == 2) stated = random(64);
        if (shape == 3) stated = 2049 + random(3000);
        if (shape == 4) beats = 1 + random(3);
        if (shape == 2 || shape == 3) beats = 1 + random(40);
        add_frame(j, stated, beats, random(4) != 0, random(8), random(3) == 0 ? random(20) : 0, random(10) != 0);
      end
    end
  endtask

  // wait until every cell held by the partition has gone
  task automatic drain();
    int start;
    wait_idle();
    start = cycle;
    while ((cell_frame[0].size() > 0 || cell_frame[1].size() > 0 || head_due[0].size() > 0 ||
            head_due[1].size() > 0) && cycle - start < 3000) begin
      @(negedge clk_core);
    end
    wait_cycles(20);
    for (int j = 0; j < 2; j++) begin
      if (cell_frame[j].size() > 0) error($sformatf("port %0d still holds %0d cells", j, cell_frame[j].size()));
    end
  endtask

  // Traffic on both ports with the first strobe late after the reset, so a cell is complete before the
  // first transpose frame, and with the class tables changed.
  task automatic run_traffic();
    program_tables();
    add_flush();
    for (int j = 0; j < 2; j++) add_frame(j, 64, 16, 1, 3, 0, 1);
    add_mixed(60);
    drain();
  endtask

  // Resets of one to twelve cycles in mid-traffic, each followed by a strobe at another phase, and a
  // one-cycle reset on the request beat of a frame of illegal length on each port.
  task automatic run_resets();
    int lengths [8];
    int delays [8];
    int f;
    lengths = '{1, 2, 1, 3, 5, 1, 12, 2};
    delays = '{3, 45, 9, 1, 30, 14, 21, 5};
    for (int r = 0; r < 8; r++) begin
      add_flush();
      add_mixed(12);
      wait_cycles(150 + 37 * r);
      $display("[%0d] reset of %0d cycles, strobe %0d cycles after it", cycle, lengths[r], delays[r]);
      pulse_reset(lengths[r], delays[r], 0);
      if (r % 2 == 0) program_tables();
      drain();
    end
    // a cell complete in the cycles just before the first strobe after a reset
    for (int d = 15; d <= 31; d += 8) begin
      wait_idle();
      wait_cycles(20);
      pulse_reset(2, d, 0);
      add_flush();
      add_frame(0, 64, 16, 1, 5, 0, 1);
      drain();
    end
    for (int j = 0; j < 2; j++) begin
      add_flush();
      wait_idle();
      wait_cycles(20);
      f = frame_count[j];
      add_frame(j, 40, 12, 0, 0, 0, 0);
      while (!(cur_frame[j] == f && cur_beat[j] == 3 && port_tvalid[j] && port_tready[j]) && cycle < WATCHDOG_CYCLES - 10) begin
        @(negedge clk_core);
        #0.02;
      end
      $display("[%0d] one-cycle reset on the request beat of an illegal frame on port %0d", cycle, j);
      pulse_reset(1, 7, 1);
      wait_cycles(30);
      add_flush();
      for (int k = 0; k < 4; k++) add_frame(j, 128, 32, 1, k, 0, 1);
      drain();
    end
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    seed = 32'h3C6E_F372;
    port_tvalid = '0;
    port_tlast = '0;
    port_tdata = '0;
    port_tuser = '0;
    rst_core_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    slice_id = 3'(SLICE);
    xf_sync = 0;
    xp_in = '0;
    adm_valid = '0;
    adm_accept = '0;
    wr_valid = 0;
    wr_addr = '0;
    wr_src = '0;
    rd_valid = 0;
    rd_addr = '0;
    lk_valid = 0;
    lk_we = 0;
    lk_row = '0;
    lk_wdata = '0;
    cb_valid = 0;
    cb_addr = '0;
    cb_data = '0;
    xoff_req = '0;
    xoff_history = '{default: '0};
    memory_seed = 32'h5A17_C3E9;
    xp_history = '{default: '0};
    for (int b = 0; b < 8; b++) begin
      held_word[b] = '0;
      held_known[b] = 0;
      for (int r = 0; r < MEMORY_ROWS; r++) begin
        bank_word[b][r] = '0;
        bank_known[b][r] = 0;
      end
    end
    words_written = 0;
    words_read = 0;
    idle_checks = 0;
    lane_busy = 0;
    cells_checked = 0;
    strobe_on = 0;
    strobe_first = 0;
    frames_seen = 0;
    reset_age = 1;
    reset_left = 0;
    reset_delay = 0;
    high_cycles = 0;
    discard_from = 0;
    for (int j = 0; j < 2; j++) begin
      frame_count[j] = 0;
      frames_sent[j] = 0;
      frames_lost[j] = 0;
      frames_dropped[j] = 0;
      next_frame[j] = 0;
      cur_frame[j] = -1;
      cur_beat[j] = 0;
      gap_left[j] = 0;
      port_xfer[j] = 0;
      discard_pending[j] = 1;
      sh_map[j] = MAP_RESET;
      sh_default[j] = 3'd0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if ($value$plusargs("seed=%d", seed)) seed = seed * 32'h9E3779B1 + 1;

    // release the reset, and start the strobe late
    reset_left = 16;
    reset_delay = 61;
    while (!rst_core_n) @(negedge clk_core);
    $display("[%0d] run %s", cycle, test_name);

    case (test_name)
      "traffic": run_traffic();
      "resets": run_resets();
      default: error($sformatf("unknown run %s", test_name));
    endcase

    $display("[%0d] %0d frames sent, %0d cells checked, %0d frames dropped, %0d cells lost to resets", cycle,
             frames_sent[0] + frames_sent[1], cells_checked, frames_dropped[0] + frames_dropped[1],
             frames_lost[0] + frames_lost[1]);
    $display("[%0d] %0d words written, %0d read, %0d idle banks named at a row holding another word", cycle,
             words_written, words_read, idle_checks);
    if (cells_checked == 0) error("no cell was checked");
    if (words_read == 0 || idle_checks == 0) error("the cell store was not exercised");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
