// Shared packet buffer testbench
//
// Every loop here carries /*verilator unroll_disable*/. Unrolled, the loops made the C++ of the bench's main
// process one function of 780,000 lines, whose compile with line coverage outlasted sign-off's 60-minute
// time-out; kept as loops, the same compile takes about 4 minutes at 8 jobs. The pragma is a comment to
// other tools and changes no behaviour: every run's log is the same with and without it.
`timescale 1ns/1ps

module spb_tb;

  localparam int PORTS = 16;
  localparam int CLASSES = 8;
  localparam int CELLS = 2048;
  localparam int MAX_FRAMES = 1024;
  localparam int ORDER_WINDOW = 128;
  localparam int RESET_GRACE = 5;
  localparam int MGMT_GRACE = 3;
  localparam int WATCHDOG_CYCLES = 80000;
  localparam int MAX_ERRORS = 25;

  // frame states
  localparam int F_WAITING = 0;
  localparam int F_ACTIVE = 1;
  localparam int F_PENDING = 2;
  localparam int F_RECEIVED = 3;
  localparam int F_PASSED = 4;
  localparam int F_LOST = 5;
  localparam int F_DISCARDED = 6;
  localparam int F_REJECTED = 7;

  // what the uplink must do with a frame
  localparam int NEVER = 0;
  localparam int MUST = 1;
  localparam int MAY = 2;

  // response status
  localparam int ST_OK = 0;
  localparam int ST_REFUSED = 3;

  // answer to the packet that ends the discard after a management reset
  localparam logic [32:0] DISCARD_ANSWER = {1'b1, 32'h2000_0000};

  // cfg_in is sampled this long after the falling edge of mgmt_clk, just ahead of the rising edge
  localparam real MGMT_SAMPLE_NS = 1.55;

  // top ports
  logic clk_core;
  logic rst_core_n;
  logic [15:0] port_tvalid;
  logic [15:0] port_tlast;
  logic [511:0] port_tdata;
  logic [223:0] port_tuser;
  logic [15:0] port_tready;
  logic [15:0] port_xoff;
  logic [511:0] up_tdata;
  logic [63:0] up_tkeep;
  logic up_tvalid;
  logic up_tlast;
  logic [21:0] up_tuser;
  logic up_tready;
  logic mgmt_clk;
  logic rst_mgmt_n;
  logic cfg_in_tvalid;
  logic [31:0] cfg_in_tdata;
  logic cfg_in_tlast;
  logic cfg_in_tready;
  logic cfg_out_tvalid;
  logic [31:0] cfg_out_tdata;
  logic cfg_out_tlast;
  logic cfg_out_tready;
  logic scan_en;
  logic test_mode;
  logic [40:0] scan_in;
  logic [40:0] scan_out;

  spb_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .port_tvalid    (port_tvalid),
    .port_tlast     (port_tlast),
    .port_tdata     (port_tdata),
    .port_tuser     (port_tuser),
    .port_tready    (port_tready),
    .port_xoff      (port_xoff),
    .up_tdata       (up_tdata),
    .up_tkeep       (up_tkeep),
    .up_tvalid      (up_tvalid),
    .up_tlast       (up_tlast),
    .up_tuser       (up_tuser),
    .up_tready      (up_tready),
    .mgmt_clk       (mgmt_clk),
    .rst_mgmt_n     (rst_mgmt_n),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns;

  // bench state, loop bounds kept in variables so the test code is not unrolled
  int ports;
  int classes;
  string test_name;
  int errors;
  int cycle;
  int mgmt_cycle;
  int unsigned stimulus_seed;
  int unsigned uplink_seed;
  int unsigned mgmt_seed;
  bit checks_on;
  bit core_in_reset;
  int core_reset_cycle;
  int mgmt_reset_cycle;
  int ready_cycle;

  // frame records, one row a port
  int f_stated [PORTS][MAX_FRAMES];
  int f_beats [PORTS][MAX_FRAMES];
  int f_gap [PORTS][MAX_FRAMES];
  bit f_tagged [PORTS][MAX_FRAMES];
  int f_pcp [PORTS][MAX_FRAMES];
  int f_outcome [PORTS][MAX_FRAMES];
  int f_class [PORTS][MAX_FRAMES];
  int f_length [PORTS][MAX_FRAMES];
  bit f_error [PORTS][MAX_FRAMES];
  int f_state [PORTS][MAX_FRAMES];
  int f_done [PORTS][MAX_FRAMES];
  logic [31:0] f_stall_mask [PORTS][MAX_FRAMES];
  int f_stall_hold [PORTS][MAX_FRAMES];

  // port drivers
  typedef struct packed {
    logic [3:0] port;
    logic [15:0] stated;
    logic [15:0] beats;
    logic vlan;
    logic [2:0] pcp;
    logic [15:0] gap;
    logic [1:0] outcome;
    logic [31:0] stall_mask;
    logic [3:0] stall_hold;
  } frame_request_t;
  frame_request_t frame_requests [$];
  int frame_count [PORTS];
  int next_frame [PORTS];
  int cur_frame [PORTS];
  int cur_beat [PORTS];
  int gap_left [PORTS];
  int oldest [PORTS];
  bit port_xfer [PORTS];
  bit discard_pending [PORTS];
  int source_bubble_pct;
  int beats_in [PORTS];
  int tlast_count [PORTS];
  int tlast_cycle [PORTS];
  int tready_low [PORTS];

  // counts since the last core reset
  int heads [PORTS];
  int received [PORTS];
  int received_error [PORTS];

  // uplink
  bit up_fixed;
  int up_duty;
  bit up_in_frame;
  bit up_bad;
  int up_port;
  int up_seq;
  int up_beat;
  int up_cells;
  logic [21:0] up_user_first;
  bit up_was_stalled;
  logic [511:0] up_data_held;
  logic [63:0] up_keep_held;
  logic [21:0] up_user_held;
  logic up_last_held;
  int up_beats;
  int up_frames;
  int up_allow;
  bit up_planned;
  int stall_left;
  int stall_port;
  int stall_seq;
  int stall_beat;
  int ready_cycles;
  int ready_idle;
  int end_beats;
  int end_ready;
  int end_idle;
  bit marker_due;
  int markers;
  int cut_port;
  int cut_seq;
  int cut_beats;
  int class_cells [CLASSES];
  bit log_on;
  int log_port [$];
  int log_class [$];

  // configuration shadows, reset values after a core reset
  int sh_reserve [PORTS];
  int sh_port_exp [PORTS];
  int sh_pause [PORTS];
  int sh_resume [PORTS];
  int sh_default [PORTS];
  logic [23:0] sh_map [PORTS];
  int sh_class_exp [CLASSES];

  // configuration interface
  int cfg_ready_duty;
  logic [32:0] resp_fifo [$];
  bit cfg_out_stalled;
  logic [32:0] cfg_out_held;
  logic [31:0] read_data [16];
  int read_status;
  logic [32:0] request_words [$];
  bit request_pending;
  bit flush_due;
  logic [31:0] snapshot [2][112];

  // admission model
  int m_q [PORTS];
  int m_queued [CLASSES];
  int m_uncommitted;

  // heads of a spacing trial, and the counters each of its cycles may show
  localparam int TRIAL_HEADS = 3;
  localparam int TRIAL_SPAN = 40;
  localparam int TRIAL_CLASS = 0;
  int trial_heads;
  int trial_port [TRIAL_HEADS];
  int trial_cells [TRIAL_HEADS];
  int trial_beat [TRIAL_HEADS];
  bit trial_admit [TRIAL_HEADS];
  int uncommitted_low [TRIAL_SPAN];
  int uncommitted_high [TRIAL_SPAN];
  int uncommitted_seen [TRIAL_SPAN];
  int queued_low [TRIAL_SPAN];
  int queued_high [TRIAL_SPAN];
  int queued_seen [TRIAL_SPAN];
  int pool_low [TRIAL_SPAN];
  int pool_high [TRIAL_SPAN];
  int pool_seen [TRIAL_SPAN];

  // case files
  logic [35:0] cfg_request_case [0:1023];
  logic [35:0] cfg_response_case [0:1023];
  logic [15:0] sched_case [0:1023];

  // report an error
  function automatic void error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // draw pseudo-random numbers
  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int stimulus_random(int range);
    return int'(next_random(stimulus_seed) % range);
  endfunction

  // frame content
  function automatic logic [7:0] frame_byte(int port, int seq, int index, bit vlan, int pcp);
    int unsigned mix;
    logic [7:0] value;
    mix = port * 32'h9E3779B1 ^ seq * 32'h85EBCA77 ^ index * 32'hC2B2AE3D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    value = mix[7:0];
    if (index == 0) value = seq[7:0];
    if (index == 1) value = {port[3:0], seq[11:8]};
    if (index == 12) value = vlan ? 8'h81 : 8'h08;
    if (index == 13) value = 8'h00;
    if (index == 14 && vlan) value = {pcp[2:0], 5'h05};
    return value;
  endfunction

  function automatic logic [31:0] frame_beat(int port, int seq, int beat);
    logic [31:0] word;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) begin
      word[8*j +: 8] = frame_byte(port, seq, 4 * beat + j, f_tagged[port][seq], f_pcp[port][seq]);
    end
    return word;
  endfunction

  // beat at which a frame is complete at its port
  function automatic int done_beat(int p, int f);
    int stated_beats;
    stated_beats = (f_stated[p][f] + 3) / 4;
    if (f_stated[p][f] < 64 || f_stated[p][f] > 2048) return f_beats[p][f] - 1;
    if (f_beats[p][f] < stated_beats) return f_beats[p][f] - 1;
    return stated_beats - 1;
  endfunction

  // Frames are queued as requests and entered by the port drivers, so the entry code exists once.
  function automatic void add_frame(int p, int stated, int beats, bit vlan, int pcp, int gap, int outcome);
    add_stalled_frame(p, stated, beats, vlan, pcp, gap, outcome, 0, 0);
  endfunction

  // a frame whose uplink beats marked in mask are each stalled for hold cycles when first offered
  function automatic void add_stalled_frame(int p, int stated, int beats, bit vlan, int pcp, int gap, int outcome,
                                            logic [31:0] mask, int hold);
    frame_requests.push_back({4'(p), 16'(stated), 16'(beats), vlan, 3'(pcp), 16'(gap), 2'(outcome), mask, 4'(hold)});
  endfunction

  // enter a frame at its port
  function automatic void record_frame(frame_request_t request);
    int p;
    int stated;
    int beats;
    bit vlan;
    int pcp;
    int f;
    int stated_beats;
    p = int'(request.port);
    stated = int'(request.stated);
    beats = int'(request.beats);
    vlan = request.vlan;
    pcp = int'(request.pcp);
    f = frame_count[p];
    if (f >= MAX_FRAMES) begin
      error($sformatf("port %0d frame table full", p));
      return;
    end
    frame_count[p]++;
    f_stated[p][f] = stated;
    f_beats[p][f] = beats;
    f_tagged[p][f] = vlan;
    f_pcp[p][f] = pcp;
    f_gap[p][f] = int'(request.gap);
    f_state[p][f] = F_WAITING;
    f_done[p][f] = 0;
    f_outcome[p][f] = int'(request.outcome);
    f_stall_mask[p][f] = request.stall_mask;
    f_stall_hold[p][f] = int'(request.stall_hold);
    stated_beats = (stated + 3) / 4;
    if (stated < 64 || stated > 2048) begin
      f_outcome[p][f] = NEVER;
      f_length[p][f] = 0;
      f_error[p][f] = 0;
    end else if (beats < stated_beats) begin
      f_length[p][f] = 4 * beats;
      f_error[p][f] = 1;
    end else begin
      f_length[p][f] = stated;
      f_error[p][f] = beats > stated_beats;
    end
    if (vlan && beats >= 4) f_class[p][f] = int'(sh_map[p][3 * pcp +: 3]);
    else f_class[p][f] = sh_default[p];
  endfunction

  // queue a whole-cell frame of a class through the identity class map
  function automatic void add_cells(int p, int cells, int cls, int gap, int outcome);
    add_frame(p, 64 * cells, 16 * cells, 1, cls, gap, outcome);
  endfunction

  // frame completion at its port
  function automatic void account_beat(int p, int f, int b);
    bit last;
    last = (b == f_beats[p][f] - 1);
    beats_in[p]++;
    if (last) begin
      tlast_count[p]++;
      tlast_cycle[p] = cycle;
    end
    if (f_state[p][f] == F_WAITING) f_state[p][f] = F_ACTIVE;
    if (core_in_reset) begin
      f_state[p][f] = F_LOST;
      return;
    end
    if (discard_pending[p]) begin
      if (f_state[p][f] != F_LOST) f_state[p][f] = F_DISCARDED;
      if (last) discard_pending[p] = 0;
      return;
    end
    if (f_state[p][f] == F_ACTIVE && b == done_beat(p, f)) begin
      f_done[p][f] = cycle;
      heads[p]++;
      if (f_stated[p][f] < 64 || f_stated[p][f] > 2048) f_state[p][f] = F_REJECTED;
      else f_state[p][f] = F_PENDING;
    end
  endfunction

  // drive one port for the coming clock edge
  function automatic void drive_port(int p);
    int f;
    bit valid;
    if (port_xfer[p]) begin
      cur_beat[p]++;
      if (cur_beat[p] == f_beats[p][cur_frame[p]]) cur_frame[p] = -1;
    end
    if (cur_frame[p] < 0 && next_frame[p] < frame_count[p]) begin
      cur_frame[p] = next_frame[p];
      next_frame[p]++;
      cur_beat[p] = 0;
      gap_left[p] = f_gap[p][cur_frame[p]];
    end
    f = cur_frame[p];
    valid = 0;
    if (f >= 0) begin
      if (port_tvalid[p] && !port_xfer[p]) valid = 1;
      else if (gap_left[p] > 0) gap_left[p]--;
      else if (source_bubble_pct == 0 || cur_beat[p] == 0) valid = 1;
      else if (stimulus_random(100) >= source_bubble_pct) valid = 1;
    end
    port_tvalid[p] = valid;
    if (valid) begin
      port_tdata[32*p +: 32] = frame_beat(p, f, cur_beat[p]);
      port_tlast[p] = (cur_beat[p] == f_beats[p][f] - 1);
      port_tuser[14*p +: 14] = (cur_beat[p] == 0) ? 14'(f_stated[p][f]) : 14'(f_stated[p][f] ^ 'h2A5A);
    end else begin
      port_tdata[32*p +: 32] = 32'(next_random(stimulus_seed));
      port_tlast[p] = cycle[0];
      port_tuser[14*p +: 14] = 14'(cycle);
    end
    port_xfer[p] = valid && port_tready[p];
    if (valid && !port_tready[p] && !core_in_reset) tready_low[p]++;
    if (port_xfer[p]) account_beat(p, f, cur_beat[p]);
  endfunction

  always @(negedge clk_core) begin
    while (frame_requests.size() > 0) record_frame(frame_requests.pop_front());
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) drive_port(p);
  end

  // a frame left the uplink ahead of an older one it may not pass
  function automatic void overtaken(int p, int f, int by_port, int by_seq);
    if (f_outcome[p][f] == MUST) begin
      error($sformatf("frame %0d/%0d (class %0d) overtaken by frame %0d/%0d", p, f, f_class[p][f], by_port, by_seq));
    end
    f_state[p][f] = F_PASSED;
  endfunction

  function automatic bit settled(int state);
    return state >= F_RECEIVED;
  endfunction

  // Within a class, frames leave in the order their last cell was written. For one port that is the
  // order of its frames. Across ports the bench only knows when a frame became complete at its port,
  // and the last cell is written within ORDER_WINDOW cycles of that, so a frame completed more than
  // ORDER_WINDOW cycles before another of its class must leave first. The order between classes is
  // checked by the scheduler run alone.
  function automatic void check_order(int p, int s);
    int c;
    c = f_class[p][s];
    /*verilator unroll_disable*/
    for (int k = oldest[p]; k < s; k++) begin
      if (f_state[p][k] == F_PENDING && f_class[p][k] == c) overtaken(p, k, p, s);
    end
    /*verilator unroll_disable*/
    for (int q = 0; q < PORTS; q++) begin
      if (q == p) continue;
      /*verilator unroll_disable*/
      for (int k = oldest[q]; k < frame_count[q]; k++) begin
        if (f_state[q][k] == F_WAITING || f_state[q][k] == F_ACTIVE) break;
        if (f_state[q][k] == F_PENDING && f_done[q][k] + ORDER_WINDOW >= f_done[p][s]) break;
        if (f_state[q][k] == F_PENDING && f_class[q][k] == c) overtaken(q, k, p, s);
      end
    end
  endfunction

  function automatic void advance_oldest();
    /*verilator unroll_disable*/
    for (int q = 0; q < PORTS; q++) begin
      while (oldest[q] < frame_count[q] && settled(f_state[q][oldest[q]])) oldest[q]++;
    end
  endfunction

  function automatic string state_name(int state);
    case (state)
      F_WAITING: return "not sent";
      F_ACTIVE: return "incomplete";
      F_RECEIVED: return "already received";
      F_PASSED: return "overtaken or dropped";
      F_LOST: return "lost to a core reset";
      F_DISCARDED: return "discarded after reset";
      F_REJECTED: return "of an illegal length";
      default: return "pending";
    endcase
  endfunction

  // first beat of an uplink frame
  function automatic void uplink_start();
    int p;
    int s;
    up_in_frame = 1;
    up_bad = 0;
    up_beat = 0;
    up_user_first = up_tuser;
    p = int'(up_tuser[17:14]);
    s = int'({up_tdata[11:8], up_tdata[7:0]});
    up_port = p;
    up_seq = s;
    up_cells = (int'(up_tuser[13:0]) + 63) / 64;
    if (up_tdata[15:12] != p[3:0] || s >= frame_count[p]) begin
      error($sformatf("uplink frame of unknown identity: port %0d, first word %h", p, up_tdata[31:0]));
      up_bad = 1;
      return;
    end
    if (f_state[p][s] != F_PENDING) begin
      error($sformatf("frame %0d/%0d on the uplink is %s", p, s, state_name(f_state[p][s])));
    end else if (f_outcome[p][s] == NEVER) begin
      error($sformatf("frame %0d/%0d should have been dropped", p, s));
    end
    if (int'(up_tuser[13:0]) != f_length[p][s] || int'(up_tuser[20:18]) != f_class[p][s] ||
        up_tuser[21] != f_error[p][s]) begin
      error($sformatf("frame %0d/%0d tuser length %0d class %0d error %0d, expected %0d %0d %0d", p, s,
                      up_tuser[13:0], up_tuser[20:18], up_tuser[21], f_length[p][s], f_class[p][s],
                      f_error[p][s]));
      up_bad = 1;
    end
    if (f_state[p][s] == F_PENDING) check_order(p, s);
    f_state[p][s] = F_RECEIVED;
    received[p]++;
    if (f_error[p][s]) received_error[p]++;
    advance_oldest();
    if (log_on) begin
      log_port.push_back(p);
      log_class.push_back(int'(up_tuser[20:18]));
    end
  endfunction

  // A core reset can cut a frame on the uplink, so the marker that follows every core reset closes it.
  function automatic void uplink_marker();
    if (up_tlast !== 1'b1 || up_tuser !== 22'h200000) begin
      error($sformatf("uplink marker with tlast %b and tuser %h", up_tlast, up_tuser));
    end
    if (!marker_due) begin
      error("uplink marker without a core reset before it");
      return;
    end
    marker_due = 0;
    markers++;
    cut_beats = -1;
    if (up_in_frame) begin
      cut_port = up_port;
      cut_seq = up_seq;
      cut_beats = up_beat;
      up_in_frame = 0;
    end
  endfunction

  // every uplink beat
  function automatic void uplink_beat();
    logic [63:0] keep;
    int length;
    int index;
    bit last;
    if (marker_due) begin
      error("uplink frame beat before the marker of the last core reset");
      marker_due = 0;
      up_in_frame = 0;
    end
    if (!up_in_frame) uplink_start();
    up_beats++;
    class_cells[up_tuser[20:18]]++;
    if (up_tuser != up_user_first) error("up_tuser changed within a frame");
    length = int'(up_user_first[13:0]);
    last = (up_beat == up_cells - 1);
    keep = '1;
    if (last && length % 64 != 0) keep = (64'd1 << (length % 64)) - 64'd1;
    if (up_tkeep != keep) error($sformatf("frame %0d/%0d beat %0d tkeep %h", up_port, up_seq, up_beat, up_tkeep));
    if (up_tlast != last) error($sformatf("frame %0d/%0d beat %0d tlast %0d", up_port, up_seq, up_beat, up_tlast));
    if (!up_bad) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j++) begin
        index = 64 * up_beat + j;
        if (index < length && up_tdata[8*j +: 8] !==
            frame_byte(up_port, up_seq, index, f_tagged[up_port][up_seq], f_pcp[up_port][up_seq])) begin
          error($sformatf("frame %0d/%0d byte %0d is %h", up_port, up_seq, index, up_tdata[8*j +: 8]));
          up_bad = 1;
          break;
        end
      end
    end
    up_beat++;
    if (up_tlast || last) begin
      up_in_frame = 0;
      up_frames++;
      end_beats = up_beats;
      end_ready = ready_cycles;
      end_idle = ready_idle;
    end
  endfunction

  // Stall the beat on offer if its frame's plan marks it and it has not been stalled yet. The beat is
  // known from the monitor's state, so the plan holds whatever order the frames leave in.
  function automatic bit planned_ready();
    int p;
    int s;
    int b;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if (up_tvalid !== 1'b1 || up_tkeep === '0) return 1;
    if (up_in_frame) begin
      p = up_port;
      s = up_seq;
      b = up_beat;
    end else begin
      p = int'(up_tuser[17:14]);
      s = int'({up_tdata[11:8], up_tdata[7:0]});
      b = 0;
    end
    if (s >= frame_count[p] || b >= 32 || !f_stall_mask[p][s][b]) return 1;
    if (p == stall_port && s == stall_seq && b == stall_beat) return 1;
    stall_port = p;
    stall_seq = s;
    stall_beat = b;
    stall_left = f_stall_hold[p][s] - 1;
    return 0;
  endfunction

  // uplink ready, monitor and reset checks
  always @(negedge clk_core) begin
    if (up_duty >= 100) up_tready = up_fixed;
    else up_tready = int'(next_random(uplink_seed) % 100) < up_duty;
    if (up_planned) up_tready = planned_ready();
    if (up_allow == 0) up_tready = 0;
    if (checks_on && !core_in_reset) begin
      if (up_tready) ready_cycles++;
      if (up_tready && !up_tvalid) ready_idle++;
      // the marker's up_tdata is undefined, so only its sideband must hold
      if (up_was_stalled && (!up_tvalid || (up_keep_held !== '0 && up_tdata !== up_data_held) ||
                             up_tkeep !== up_keep_held || up_tuser !== up_user_held || up_tlast !== up_last_held)) begin
        error("uplink beat changed while stalled");
      end
      if (up_tvalid && up_tready) begin
        if (up_allow > 0) up_allow--;
        if (up_tkeep === '0) uplink_marker();
        else uplink_beat();
      end
      if (!up_tvalid && (up_tkeep !== '0 || up_tuser !== '0)) error("up_tkeep or up_tuser not zero while up_tvalid is low");
      up_was_stalled = up_tvalid && !up_tready;
      up_data_held = up_tdata;
      up_keep_held = up_tkeep;
      up_user_held = up_tuser;
      up_last_held = up_tlast;
      /*verilator unroll_disable*/
      for (int p = 0; p < PORTS; p++) begin
        if (sh_pause[p] >= CELLS && port_xoff[p]) error($sformatf("port_xoff[%0d] high with pause at %0d", p, sh_pause[p]));
      end
    end
    if (core_in_reset && cycle - core_reset_cycle >= RESET_GRACE) begin
      if (port_tready !== 16'h0 || up_tvalid !== 1'b0 || port_xoff !== 16'h0) begin
        error($sformatf("outputs active in core reset: tready %h up_tvalid %b xoff %h", port_tready, up_tvalid, port_xoff));
      end
    end
  end

  // core clock from +period_ns, management clock asynchronous to it
  initial begin
    clk_core = 1'b0;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clk_core period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    mgmt_clk = 1'b0;
    #(0.7373);
    forever #(1.6) mgmt_clk = ~mgmt_clk;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

`ifdef INTERNAL_CHECKS
  // Watch the reset of the crossing's core half, which must change only on a clk_core edge so that an
  // asynchronous rst_mgmt_n cannot tear a register write. The probe reaches inside the design, so only
  // the project's own bench script builds it.
  realtime core_edge_time;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(dut.u_cross.core_half_rst_n) begin
    if (checks_on && $realtime != core_edge_time) begin
      error($sformatf("core_half_rst_n changed to %b at %0.3f ns, off the clk_core edge", dut.u_cross.core_half_rst_n, $realtime));
    end
  end
`endif

  // configuration responses
  always @(negedge mgmt_clk) begin
    mgmt_cycle++;
    if (cfg_ready_duty >= 100) cfg_out_tready = 1'b1;
    else cfg_out_tready = int'(next_random(mgmt_seed) % 100) < cfg_ready_duty;
    if (!rst_mgmt_n) begin
      resp_fifo.delete();
      cfg_out_stalled = 0;
      if (checks_on && mgmt_cycle - mgmt_reset_cycle >= MGMT_GRACE && (cfg_in_tready !== 1'b0 || cfg_out_tvalid !== 1'b0)) begin
        error("configuration port active in management reset");
      end
    end else if (checks_on) begin
      if (cfg_out_stalled && (!cfg_out_tvalid || {cfg_out_tlast, cfg_out_tdata} !== cfg_out_held)) begin
        error("cfg_out word changed while stalled");
      end
      if (cfg_out_tvalid && cfg_out_tready) resp_fifo.push_back({cfg_out_tlast, cfg_out_tdata});
      cfg_out_stalled = cfg_out_tvalid && !cfg_out_tready;
      cfg_out_held = {cfg_out_tlast, cfg_out_tdata};
    end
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

  task automatic wait_until(int target);
    while (cycle < target) @(negedge clk_core);
  endtask

  function automatic bit ports_idle();
    if (frame_requests.size() > 0) return 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (cur_frame[p] >= 0 || next_frame[p] < frame_count[p]) return 0;
    end
    return 1;
  endfunction

  task automatic wait_ports_idle();
    int start;
    start = cycle;
    while (!ports_idle()) begin
      @(negedge clk_core);
      if (cycle - start > 30000) begin
        error("ports never went idle");
        return;
      end
    end
  endtask

  // Offer beat i of a packet and tell whether the coming edge takes it. The decoder discards every beat
  // up to the first tlast after a management reset, so the packet whose tlast is taken first after one
  // gets the discard answer (flushed). A tlast taken while rst_mgmt_n is low is lost with its packet.
  task automatic cfg_offer(input logic [32:0] words [$], ref int i, ref bit flushed, ref bit lost);
    cfg_in_tvalid = 1;
    cfg_in_tdata = words[i][31:0];
    cfg_in_tlast = words[i][32];
    #(MGMT_SAMPLE_NS);
    if (cfg_in_tready === 1'b1) begin
      if (words[i][32] && !rst_mgmt_n) begin
        lost = 1;
      end else if (words[i][32]) begin
        flushed = flush_due;
        flush_due = 0;
      end
      i++;
    end
  endtask

  // send one configuration packet, holding each beat through any management reset
  task automatic cfg_send(input logic [32:0] words [$], output bit flushed, output bit lost);
    int i;
    i = 0;
    flushed = 0;
    lost = 0;
    while (i < words.size()) begin
      @(negedge mgmt_clk);
      cfg_offer(words, i, flushed, lost);
    end
    @(negedge mgmt_clk);
    cfg_in_tvalid = 0;
    cfg_in_tdata = 32'(next_random(mgmt_seed));
  endtask

  // wait for one response packet
  task automatic cfg_receive(output logic [32:0] words [$], output bit aborted);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    aborted = 0;
    words.delete();
    while (!done) begin
      if (resp_fifo.size() > 0) begin
        words.push_back(resp_fifo.pop_front());
        done = words[words.size() - 1][32];
      end else begin
        @(negedge mgmt_clk);
        waited++;
        if (!rst_mgmt_n) begin
          aborted = 1;
          return;
        end
        if (waited > 4000) begin
          error("no configuration response");
          aborted = 1;
          return;
        end
      end
    end
  endtask

  function automatic void check_discard_answer(logic [32:0] reply [$]);
    if (reply.size() != 1 || reply[0] !== DISCARD_ANSWER) begin
      error($sformatf("answer %h of %0d words to the first packet after a management reset, expected %h",
                      reply[0], reply.size(), DISCARD_ANSWER));
    end
  endfunction

  // After a management reset send a one-register read, which the decoder discards and answers.
  task automatic mgmt_flush();
    logic [32:0] words [$];
    logic [32:0] reply [$];
    bit flushed;
    bit lost;
    bit aborted;
    words.push_back({1'b1, cfg_header(2, 1, 0)});
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8 && flush_due; attempt++) begin
      wait (rst_mgmt_n);
      cfg_send(words, flushed, lost);
      if (lost) continue;
      cfg_receive(reply, aborted);
      if (aborted) continue;
      check_discard_answer(reply);
    end
  endtask

  // one packet and its response, status into read_status and data into read_data
  task automatic serve_request(input logic [32:0] words [$]);
    logic [32:0] reply [$];
    bit flushed;
    bit lost;
    bit aborted;
    int attempt;

    // repeat the packet until a management reset no longer cuts it or its response
    attempt = 0;
    aborted = 1;
    while (aborted && attempt < 8) begin
      attempt++;
      mgmt_flush();
      cfg_send(words, flushed, lost);
      aborted = lost;
      if (!lost) cfg_receive(reply, aborted);
      if (!aborted && flushed) begin
        check_discard_answer(reply);
        aborted = 1;
      end
    end
    if (aborted) begin
      error($sformatf("request %h never answered", words[0][31:0]));
      read_status = ST_REFUSED;
      return;
    end
    read_status = int'(reply[0][29:28]);
    if (reply[0][31:30] != words[0][31:30] || reply[0][23:0] != words[0][23:0] || reply[0][27:24] != 0) begin
      error($sformatf("response header %h to request %h", reply[0][31:0], words[0][31:0]));
    end
    /*verilator unroll_disable*/
    for (int i = 1; i < reply.size() && i <= 16; i++) read_data[i - 1] = reply[i][31:0];
    if (read_status == ST_OK && words[0][31:30] == 2'b10 && reply.size() != 1 + int'(words[0][23:16])) begin
      error($sformatf("read response of %0d words to %h", reply.size(), words[0][31:0]));
    end
    if (!(read_status == ST_OK && words[0][31:30] == 2'b10) && reply.size() != 1) begin
      error($sformatf("response of %0d words with status %0d", reply.size(), read_status));
    end
  endtask

  // Register accesses are served by one process, so the access code is not repeated at every call.
  initial begin
    #1;
    forever begin
      wait (request_pending);
      serve_request(request_words);
      request_pending = 0;
    end
  end

  task automatic cfg_transact(input logic [32:0] words [$]);
    request_words = words;
    request_pending = 1;
    wait (!request_pending);
  endtask

  function automatic logic [31:0] cfg_header(int opcode, int count, int address);
    return {opcode[1:0], 6'd0, count[7:0], address[15:0]};
  endfunction

  task automatic reg_read(int address, int count);
    logic [32:0] words [$];
    words.push_back({1'b1, cfg_header(2, count, address)});
    cfg_transact(words);
  endtask

  task automatic reg_write(int address, logic [31:0] value);
    logic [32:0] words [$];
    words.push_back({1'b0, cfg_header(1, 1, address)});
    words.push_back({1'b1, value});
    cfg_transact(words);
    if (read_status == ST_OK) shadow_write(address, value);
  endtask

  // register access that must succeed
  task automatic set_reg(int address, logic [31:0] value);
    reg_write(address, value);
    if (read_status != ST_OK) error($sformatf("write of %h to %h got status %0d", value, address, read_status));
  endtask

  task automatic get_reg(int address, output logic [31:0] value);
    reg_read(address, 1);
    value = read_data[0];
    if (read_status != ST_OK) begin
      error($sformatf("read of %h got status %0d", address, read_status));
      value = 0;
    end
  endtask

  task automatic expect_reg(int address, logic [31:0] value);
    logic [31:0] seen;
    get_reg(address, seen);
    if (seen !== value) error($sformatf("register %h reads %h, expected %h", address, seen, value));
  endtask

  function automatic int signed3(logic [31:0] value);
    return value[2] ? int'(value[2:0]) - 8 : int'(value[2:0]);
  endfunction

  function automatic void shadow_write(int address, logic [31:0] value);
    int p;
    int c;
    if (address >= 'h100 && address < 'h200) begin
      p = (address - 'h100) / 16;
      case (address % 16)
        0: sh_reserve[p] = int'(value[11:0]);
        1: sh_port_exp[p] = signed3(value);
        2: sh_pause[p] = int'(value[11:0]);
        3: sh_resume[p] = int'(value[11:0]);
        4: sh_default[p] = int'(value[2:0]);
        5: sh_map[p] = value[23:0];
        default: ;
      endcase
    end else if (address >= 'h200 && address < 'h280) begin
      c = (address - 'h200) / 16;
      case (address % 16)
        0: sh_class_exp[c] = signed3(value);
        default: ;
      endcase
    end
  endfunction

  function automatic void shadow_reset();
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      sh_reserve[p] = 0;
      sh_port_exp[p] = 0;
      sh_pause[p] = 2048;
      sh_resume[p] = 2048;
      sh_default[p] = 0;
      sh_map[p] = 24'hFAC688;
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CLASSES; c++) begin
      sh_class_exp[c] = 0;
    end
  endfunction

  // core reset from the pin, at an arbitrary point of the cycle
  task automatic assert_core_reset();
    @(negedge clk_core);
    #(0.31);
    rst_core_n = 0;
    core_in_reset = 1;
    core_reset_cycle = cycle;
    up_was_stalled = 0;
    marker_due = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      heads[p] = 0;
      received[p] = 0;
      received_error[p] = 0;
      /*verilator unroll_disable*/
      for (int f = oldest[p]; f < frame_count[p]; f++) begin
        if (f_state[p][f] == F_ACTIVE || f_state[p][f] == F_PENDING) f_state[p][f] = F_LOST;
      end
    end
    shadow_reset();
    advance_oldest();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    #(0.13);
    rst_core_n = 1;
    core_in_reset = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) discard_pending[p] = 1;
    fork
      watch_ready_rise();
    join_none
  endtask

  // port_tready rises on the fourth edge at which rst_core_n is sampled high
  task automatic watch_ready_rise();
    /*verilator unroll_disable*/
    for (int edge_count = 1; edge_count <= 4 && rst_core_n; edge_count++) begin
      @(negedge clk_core);
      if (rst_core_n && edge_count < 4 && port_tready !== 16'h0) begin
        error($sformatf("port_tready %h after %0d edges out of core reset", port_tready, edge_count));
      end
      if (rst_core_n && edge_count == 4 && port_tready !== 16'hFFFF) begin
        error($sformatf("port_tready %h after 4 edges out of core reset", port_tready));
      end
    end
    ready_cycle = cycle;
  endtask

  // The configuration port may take or offer one more beat on the first edge of mgmt_clk, and must be idle
  // after it.
  task automatic check_mgmt_idle();
    @(posedge mgmt_clk);
    #(0.05);
    if (!rst_mgmt_n) begin
      if (cfg_in_tready !== 1'b0 || cfg_out_tvalid !== 1'b0) begin
        error($sformatf("cfg_in_tready %b cfg_out_tvalid %b after the first edge of a management reset", cfg_in_tready, cfg_out_tvalid));
      end
    end
  endtask

  // management reset from the pin, now
  task automatic mgmt_reset_fall();
    rst_mgmt_n = 0;
    mgmt_reset_cycle = mgmt_cycle;
    flush_due = 1;
    fork
      check_mgmt_idle();
    join_none
  endtask

  task automatic assert_mgmt_reset();
    #(0.77);
    mgmt_reset_fall();
  endtask

  task automatic release_mgmt_reset();
    #(0.29);
    rst_mgmt_n = 1;
  endtask

  // admission model, loaded from the registers while the buffer is static
  function automatic int scale(int value, int exponent);
    return exponent >= 0 ? value << exponent : value >> (-exponent);
  endfunction

  function automatic int shared_pool();
    int pool;
    pool = m_uncommitted;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      if (sh_reserve[p] > m_q[p]) pool -= sh_reserve[p] - m_q[p];
    end
    return pool;
  endfunction

  function automatic bit lone_fits(int p, int c, int n);
    int pool;
    if (m_q[p] + n <= sh_reserve[p] && n <= m_uncommitted) return 1;
    pool = shared_pool();
    return n <= pool && m_q[p] + n <= scale(pool, sh_port_exp[p]) && m_queued[c] + n <= scale(pool, sh_class_exp[c]);
  endfunction

  function automatic void charge(int p, int c, int n);
    m_q[p] += n;
    m_queued[c] += n;
    m_uncommitted -= n;
  endfunction

  // read the counters, all of them when loading the model or when asked
  task automatic counters(bit load, bit full);
    logic [31:0] value;
    int total;
    int pool;
    reg_read('h0001, 3);
    if (read_status != ST_OK) error("counter read failed");
    pool = int'(read_data[2]);
    if (!load && (int'(read_data[1]) != m_uncommitted || int'(read_data[2]) != shared_pool())) begin
      error($sformatf("uncommitted %0d shared %0d, expected %0d %0d", read_data[1], read_data[2], m_uncommitted, shared_pool()));
    end
    if (int'(read_data[1]) > CELLS) error($sformatf("uncommitted reads %0d", read_data[1]));
    m_uncommitted = int'(read_data[1]);
    if (!load && !full) return;
    total = m_uncommitted;
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      get_reg('h106 + 16 * p, value);
      if (!load && int'(value) != m_q[p]) error($sformatf("COMMITTED(%0d) %0d, expected %0d", p, value, m_q[p]));
      m_q[p] = int'(value);
      total += m_q[p];
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < CLASSES; c++) begin
      get_reg('h202 + 16 * c, value);
      if (!load && int'(value) != m_queued[c]) error($sformatf("QUEUED(%0d) %0d, expected %0d", c, value, m_queued[c]));
      m_queued[c] = int'(value);
    end
    if (total != CELLS) error($sformatf("committed plus uncommitted is %0d", total));
    if (load && pool != shared_pool()) error($sformatf("shared pool %0d, expected %0d", pool, shared_pool()));
  endtask

  // drain everything and reconcile the counters
  task automatic finish_run();
    int quiet;
    int missing;
    logic [31:0] value;
    wait_ports_idle();
    up_duty = 100;
    up_fixed = 1;
    up_allow = -1;
    up_planned = 0;
    quiet = 0;
    while (quiet < 300) begin
      @(negedge clk_core);
      quiet = up_tvalid ? 0 : quiet + 1;
      if (cycle >= WATCHDOG_CYCLES - 10) break;
    end
    if (up_in_frame) error($sformatf("uplink frame %0d/%0d left open after beat %0d", up_port, up_seq, up_beat));
    if (marker_due) error("no uplink marker after the last core reset");
    missing = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int f = 0; f < frame_count[p]; f++) begin
        if (f_state[p][f] == F_PENDING && f_outcome[p][f] == MUST) begin
          missing++;
          if (missing <= 8) error($sformatf("frame %0d/%0d (class %0d, %0d bytes) never left", p, f, f_class[p][f], f_length[p][f]));
        end
        if (f_state[p][f] == F_PENDING) f_state[p][f] = F_PASSED;
      end
    end
    if (missing > 0) error($sformatf("%0d frames missing", missing));
    $display("[%0d] draining done, reading the counters", cycle);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      reg_read('h108 + 16 * p, 3);
      if (read_status != ST_OK) error("statistics read failed");
      if (int'(read_data[0]) != received[p] || int'(read_data[1]) != heads[p] - received[p] ||
          int'(read_data[2]) != received_error[p]) begin
        error($sformatf("port %0d admitted %0d dropped %0d errored %0d, expected %0d %0d %0d", p,
                        read_data[0], read_data[1], read_data[2], received[p], heads[p] - received[p], received_error[p]));
      end
      get_reg('h106 + 16 * p, value);
      if (value != 0) error($sformatf("COMMITTED(%0d) is %0d when empty", p, value));
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) begin
      get_reg('h202 + 16 * c, value);
      if (value != 0) error($sformatf("QUEUED(%0d) is %0d when empty", c, value));
    end
    reg_read('h0001, 3);
    m_uncommitted = CELLS;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) m_q[p] = 0;
    if (read_data[0] != CELLS || read_data[1] != CELLS || int'(read_data[2]) != shared_pool()) begin
      error($sformatf("free %0d uncommitted %0d shared %0d when empty", read_data[0], read_data[1], read_data[2]));
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (tready_low[p] > 0) $display("port %0d saw port_tready low for %0d cycles", p, tready_low[p]);
    end
  endtask

  // one short frame a port, which the post-reset discard takes
  function automatic void add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) add_frame(p, 64, 1, 0, 0, 0, NEVER);
  endfunction

  // full-rate workload and the throughput figure
  task automatic run_workload();
    int sizes [7];
    int total;
    int length;
    int t0;
    int t1;
    int in0;
    int in1;
    int out0;
    int out1;
    int low0;
    int low1;
    real ingress;
    real egress;
    sizes = '{64, 128, 256, 320, 512, 1024, 2048};
    add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      total = 0;
      while (total < 4900) begin
        length = sizes[stimulus_random(7)];
        add_frame(p, length, length / 4, stimulus_random(4) != 0, stimulus_random(8), 0, MUST);
        total += length / 4;
      end
    end

    // Hold the uplink for the first 600 cycles. A frame leaves only once its last cell is stored, and
    // sixteen ports can hold up to 512 cells in unfinished frames, so a smaller backlog lets the uplink
    // idle while the ports are still at full rate.
    up_fixed = 0;
    wait_cycles(600);
    up_fixed = 1;

    // measure over a steady window
    t0 = cycle + 300;
    t1 = cycle + 3900;
    wait_until(t0);
    in0 = 0;
    low0 = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      in0 += beats_in[p];
      low0 += tready_low[p];
    end
    out0 = up_beats;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_until(t1);
    in1 = 0;
    low1 = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      in1 += beats_in[p];
      low1 += tready_low[p];
    end
    out1 = up_beats;
    $display("FIGURE window_end_ns %0d", int'($realtime));
    ingress = 100.0 * (in1 - in0) / (16.0 * (t1 - t0));
    egress = 100.0 * (out1 - out0) / (t1 - t0);
    $display("[%0d] ingress %0.2f%%, egress %0.2f%% over %0d cycles", cycle, ingress, egress, t1 - t0);
    $display("FIGURE throughput_pct %0.2f", ingress < egress ? ingress : egress);
    if (low1 != low0) error($sformatf("port_tready low for %0d port-cycles of whole-cell traffic", low1 - low0));
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] previous;
    bit write_done;
    bit read_done;
    int length;
    add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 14; i++) begin
        length = 64 + stimulus_random(1455);
        add_frame(p, length, (length + 3) / 4, stimulus_random(2) == 1, stimulus_random(8), stimulus_random(3), MUST);
      end
    end
    set_reg('h132, 1000);
    set_reg('h221, 5);
    set_reg('h210, 2);
    previous = 1000;
    wait_cycles(300);

    // management reset at each phase of a write
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      $display("[%0d] management reset %0d mgmt cycles into a write", cycle, k);
      write_done = 0;
      fork
        begin
          reg_write('h132, 500 + k);
          write_done = 1;
        end
      join_none
      repeat (k) @(negedge mgmt_clk);
      assert_mgmt_reset();
      repeat (4) @(negedge mgmt_clk);
      release_mgmt_reset();
      wait (write_done);
      reg_read('h132, 1);
      if (read_status != ST_OK) error($sformatf("first request after management reset got status %0d", read_status));
      if (read_data[0] != previous && read_data[0] != 500 + k) error($sformatf("PAUSE(3) reads %0d after an interrupted write", read_data[0]));
      previous = read_data[0];
      sh_pause[3] = int'(previous);
    end
    repeat (40) @(negedge mgmt_clk);
    if (resp_fifo.size() != 0) error("stray configuration response after management resets");
    expect_reg('h132, previous);
    expect_reg('h221, 5);
    expect_reg('h210, 2);

    // core reset in mid-frame, with a request while it is asserted
    set_reg('h132, 777);
    wait_cycles(200);
    $display("[%0d] core reset", cycle);
    assert_core_reset();
    wait_cycles(12);
    reg_read('h0000, 1);
    if (read_status != ST_REFUSED) error($sformatf("request during core reset got status %0d", read_status));
    wait_cycles(10);
    release_core_reset();
    reg_read('h0000, 1);
    if (read_status == ST_OK && read_data[0] != 32'h53504231) error("ID wrong just after core reset");
    if (read_status != ST_OK && read_status != ST_REFUSED) error($sformatf("request after core reset got status %0d", read_status));
    expect_reg('h0000, 32'h53504231);
    expect_reg('h132, 2048);
    expect_reg('h221, 1);
    expect_reg('h210, 0);

    // core resets that meet a register access in flight
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      read_done = 0;
      fork
        begin
          reg_read('h0000, 1);
          read_done = 1;
        end
      join_none
      wait_cycles(4 + 2 * k);
      assert_core_reset();
      wait_cycles(12);
      release_core_reset();
      wait (read_done);
      $display("[%0d] core reset %0d cycles after a request: status %0d", cycle, 4 + 2 * k, read_status);
      if (read_status == ST_OK && read_data[0] != 32'h53504231) error("ID wrong across a core reset");
      if (read_status != ST_OK && read_status != ST_REFUSED) error($sformatf("request across a core reset got status %0d", read_status));
      wait_cycles(60);
    end
    expect_reg('h132, 2048);

    // a lone management reset must not replay the last write
    wait_cycles(300);
    $display("[%0d] management reset after the core reset", cycle);
    @(negedge mgmt_clk);
    if (cfg_in_tready !== 1'b1) error("cfg_in_tready low with the decoder idle");
    assert_mgmt_reset();
    repeat (5) @(negedge mgmt_clk);
    release_mgmt_reset();
    expect_reg('h132, 2048);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) add_frame(p, 128 + 64 * i, 32 + 16 * i, 1, p % 8, 0, MUST);
    end
  endtask

  // admission against reserves and thresholds
  task automatic run_admission();
    int class_exp [CLASSES];
    int admitted [PORTS];
    int dropped [PORTS];
    int c;
    int n;
    int n15;
    int unused_others;
    int grant;
    bit fits;
    class_exp = '{-1, -2, 0, 1, -3, 2, -4, 3};
    add_flush();
    wait_ports_idle();
    wait_cycles(50);
    up_fixed = 0;

    // fill the uplink lanes so the counters stand still
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);
    counters(1, 1);
    wait_cycles(100);
    counters(0, 0);

    // port and class exponents from -4 to +3, reserves on four ports
    /*verilator unroll_disable*/
    for (int p = 0; p < 8; p++) set_reg('h101 + 16 * p, p - 4);
    /*verilator unroll_disable*/
    for (int k = 0; k < CLASSES; k++) set_reg('h200 + 16 * k, class_exp[k]);
    /*verilator unroll_disable*/
    for (int p = 8; p < 12; p++) set_reg('h100 + 16 * p, 40);
    counters(0, 0);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      admitted[p] = 0;
      dropped[p] = 0;
    end

    // six waves of staggered heads, judged one at a time
    /*verilator unroll_disable*/
    for (int wave = 0; wave < 6; wave++) begin
      $display("[%0d] wave %0d, shared pool %0d", cycle, wave, shared_pool());
      /*verilator unroll_disable*/
      for (int p = 0; p < ports; p++) begin
        c = stimulus_random(CLASSES);
        n = 12 + stimulus_random(21);
        fits = lone_fits(p, c, n);
        if (fits) begin
          charge(p, c, n);
          admitted[p]++;
        end else begin
          dropped[p]++;
        end
        add_cells(p, n, c, 12 * p, fits ? MUST : NEVER);
      end
      wait_ports_idle();
      wait_cycles(60);
      counters(0, wave == 5);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      $display("port %0d exponent %0d reserve %0d: %0d admitted, %0d dropped", p, sh_port_exp[p], sh_reserve[p], admitted[p], dropped[p]);
    end

    // sixteen aligned heads, fifteen over their class threshold
    /*verilator unroll_disable*/
    for (int p = 8; p < 12; p++) set_reg('h100 + 16 * p, 0);
    set_reg('h210, -4);
    set_reg('h1F1, 3);
    set_reg('h270, 3);
    counters(0, 0);
    n15 = 0;
    /*verilator unroll_disable*/
    for (int k = 32; k > 0 && n15 == 0; k--) begin
      if (lone_fits(15, 7, k)) n15 = k;
    end
    fits = n15 > 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < 15; p++) fits = fits && !lone_fits(p, 1, 32);
    $display("[%0d] aligned heads, shared pool %0d, last head %0d cells", cycle, shared_pool(), n15);
    if (!fits) begin
      error("aligned-head case could not be set up");
    end else begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 15; p++) add_cells(p, 32, 1, 0, NEVER);
      add_cells(15, n15, 7, 0, MUST);
      charge(15, 7, n15);
      wait_ports_idle();
      wait_cycles(60);
      counters(0, 1);
    end

    // a reserve raised near full is refused and commits nothing
    set_reg('h151, -4);
    unused_others = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (p != 5 && sh_reserve[p] > m_q[p]) unused_others += sh_reserve[p] - m_q[p];
    end
    $display("[%0d] reserve raise near full, uncommitted %0d", cycle, m_uncommitted);
    reg_write('h150, m_q[5] + m_uncommitted - unused_others + 1);
    if (read_status != ST_REFUSED) error($sformatf("over-committing reserve write got status %0d", read_status));
    expect_reg('h150, 0);
    grant = m_uncommitted - unused_others;
    if (grant > 24) grant = 24;
    if (grant < 2) begin
      error("no room left for the reserve case");
    end else begin
      set_reg('h150, m_q[5] + grant);
      counters(0, 0);
      fits = lone_fits(5, 0, grant);
      if (!fits) error("reserve branch predicts a drop");
      charge(5, 0, grant);
      add_cells(5, grant, 0, 0, MUST);
      wait_ports_idle();
      wait_cycles(40);
      fits = lone_fits(5, 0, 2);
      if (fits) charge(5, 0, 2);
      add_cells(5, 2, 0, 0, fits ? MUST : NEVER);
      wait_ports_idle();
      wait_cycles(40);
      counters(0, 1);
    end
    set_reg('h150, 0);
    class_limit_heads();
    fill_buffer();
  endtask

  // Search the classes, exponents and a first head of the same class for a second head of port p that
  // lands exactly on its class threshold. The cost favours few cells and no exponent write.
  function automatic void class_limit(int p, output int best_class, output int best_exp, output int best_filler,
                                      output int best_cells);
    int pool;
    int room;
    int cost;
    int best_cost;
    int filler_pool;
    pool = shared_pool();
    best_cells = 0;
    best_filler = 0;
    best_cost = 1 << 20;
    /*verilator unroll_disable*/
    for (int c = 0; c < CLASSES; c++) begin
      /*verilator unroll_disable*/
      for (int a = -4; a <= 3; a++) begin
        /*verilator unroll_disable*/
        for (int filler = 0; filler <= 32; filler++) begin
          filler_pool = pool - filler;
          room = scale(filler_pool, a) - m_queued[c] - filler;
          if (filler > 0 && (filler > pool || m_q[p] + filler > scale(pool, sh_port_exp[p]) ||
                             m_queued[c] + filler > scale(pool, a))) continue;
          if (room < 1 || room > 32 || room > filler_pool ||
              m_q[p] + filler + room > scale(filler_pool, sh_port_exp[p])) continue;
          cost = filler + room + (a == sh_class_exp[c] ? 0 : 100);
          if (cost < best_cost) begin
            best_cost = cost;
            best_class = c;
            best_exp = a;
            best_filler = filler;
            best_cells = room;
          end
        end
      end
    end
  endfunction

  // A lone head on every port fills its class to exactly the threshold. Four cells more must not fit,
  // so a class prefix sum that is not zero for a lone candidate shows up as a drop.
  task automatic class_limit_heads();
    int c;
    int a;
    int filler;
    int n;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h101 + 16 * p, 3);
    counters(0, 0);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      class_limit(p, c, a, filler, n);
      if (n == 0) error($sformatf("no class threshold within reach of port %0d", p));
      if (n > 0 && a != sh_class_exp[c]) set_reg('h200 + 16 * c, a);
      if (filler > 0) begin
        if (!lone_fits(p, c, filler)) error("first head of the class threshold case does not fit");
        charge(p, c, filler);
        add_cells(p, filler, c, 0, MUST);
        wait_ports_idle();
        wait_cycles(40);
      end
      if (n > 0 && (!lone_fits(p, c, n) || m_queued[c] + n + 4 <= scale(shared_pool(), a))) error("class threshold case is not exact");
      if (n > 0) begin
        $display("[%0d] port %0d head of %0d cells after %0d, class %0d at exponent %0d, shared pool %0d", cycle, p, n,
                 filler, c, a, shared_pool());
        charge(p, c, n);
        add_cells(p, n, c, 0, MUST);
        wait_ports_idle();
        wait_cycles(40);
        counters(0, 0);
      end
    end
    counters(0, 1);
  endtask

  // Commit every cell through the reserve branch, then keep the buffer full with a slow uplink while a
  // strict class refills it, so writes meet reads when only one bank or none has a free row.
  task automatic fill_buffer();
    int p;
    int n;
    int t0;
    $display("[%0d] filling the buffer, uncommitted %0d", cycle, m_uncommitted);
    while (m_uncommitted > 0 && cycle < WATCHDOG_CYCLES / 2) begin
      p = 0;
      /*verilator unroll_disable*/
      for (int k = 1; k < 14; k++) if (m_q[k] < m_q[p]) p = k;
      n = m_uncommitted > 32 ? 32 : m_uncommitted;
      set_reg('h100 + 16 * p, m_q[p] + n);
      if (!lone_fits(p, 0, n)) error("reserve branch predicts a drop while filling");
      charge(p, 0, n);
      add_cells(p, n, 0, 0, MUST);
      wait_ports_idle();
      wait_cycles(40);
      set_reg('h100 + 16 * p, 0);
    end
    wait_cycles(40);
    counters(0, 1);
    expect_reg('h0001, 0);

    // strict single-cell frames from two ports against a ten percent uplink
    set_reg('h271, 'h100);
    set_reg('h270, 3);
    /*verilator unroll_disable*/
    for (int i = 0; i < 120; i++) begin
      add_cells(14, 1, 7, 0, MAY);
      add_cells(15, 1, 7, 0, MAY);
    end
    up_fixed = 1;
    up_duty = 10;
    t0 = cycle;
    wait_ports_idle();
    $display("[%0d] full buffer held for %0d cycles", cycle, cycle - t0);
    up_duty = 100;
  endtask

  // XOFF against pause and resume
  task automatic check_xoff(int p, ref bit on);
    logic [31:0] value;
    get_reg('h106 + 16 * p, value);
    if (int'(value) > sh_pause[p]) on = 1;
    else if (int'(value) < sh_resume[p]) on = 0;
    if (port_xoff[p] !== on) error($sformatf("port_xoff[%0d] is %b at %0d cells, pause %0d resume %0d", p, port_xoff[p], value, sh_pause[p], sh_resume[p]));
  endtask

  task automatic run_xoff();
    bit on;
    logic [31:0] value;
    bit fits;
    int sizes [6];
    sizes = '{8, 8, 8, 8, 8, 1};
    add_flush();
    wait_ports_idle();
    wait_cycles(50);
    up_fixed = 0;
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);
    counters(1, 0);

    // rise through the pause level
    set_reg('h102, 40);
    set_reg('h103, 20);
    on = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      add_cells(0, sizes[i], 1, 0, MUST);
      charge(0, 1, sizes[i]);
      wait_ports_idle();
      wait_cycles(40);
      check_xoff(0, on);
    end
    if (!on) error("XOFF never asserted above the pause level");

    // fall through the resume level in small steps
    value = 1;
    while (value != 0) begin
      up_fixed = 1;
      wait_cycles(3);
      up_fixed = 0;
      wait_cycles(40);
      check_xoff(0, on);
      get_reg('h106, value);
      if (cycle > WATCHDOG_CYCLES / 2) break;
    end
    up_fixed = 1;
    wait_cycles(300);
    check_xoff(0, on);

    // a dropped frame just above the pause level leaves XOFF low
    $display("[%0d] dropped frame above the pause level", cycle);
    up_fixed = 0;
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);
    set_reg('h103, 30);
    counters(1, 0);
    add_cells(0, 32, 1, 0, MUST);
    charge(0, 1, 32);
    wait_ports_idle();
    add_cells(0, 4, 1, 0, MUST);
    charge(0, 1, 4);
    /*verilator unroll_disable*/
    for (int p = 2; p < 5; p++) begin
      add_cells(p, 32, 1, 12 * (p - 1), MUST);
      charge(p, 1, 32);
    end
    wait_ports_idle();
    wait_cycles(60);
    counters(0, 1);
    on = 0;
    check_xoff(0, on);
    set_reg('h210, -4);
    fits = lone_fits(0, 1, 8);
    if (fits || m_q[0] + 8 <= sh_pause[0]) error("dropped-frame case could not be set up");
    add_cells(0, 8, 1, 0, NEVER);
    repeat (300) begin
      @(negedge clk_core);
      if (port_xoff[0] !== 1'b0) begin
        error("port_xoff[0] rose for a dropped frame");
        break;
      end
    end
    check_xoff(0, on);

    // an admitted frame above the pause level raises it
    fits = lone_fits(0, 0, 8);
    if (!fits) error("admitted-frame case could not be set up");
    charge(0, 0, 8);
    add_cells(0, 8, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(40);
    check_xoff(0, on);
    if (!on) error("XOFF did not assert for an admitted frame above the pause level");
    up_fixed = 1;
    wait_cycles(400);
    check_xoff(0, on);
    pause_every_port();
    xoff_through_reset(16'hFFFF);
    up_fixed = 1;
  endtask

  // XOFF above zero cells on every port, then a core reset with the uplink held
  task automatic run_xoff_reset();
    add_flush();
    wait_ports_idle();
    wait_cycles(50);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      set_reg('h102 + 16 * p, 0);
      set_reg('h103 + 16 * p, 1);
    end

    // fill the uplink lanes so the counters stand still
    up_fixed = 0;
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);

    // one cell on every port
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) add_cells(p, 1, p % 8, 0, MUST);
    wait_ports_idle();
    wait_cycles(60);
    xoff_through_reset(16'hFFFF);
    up_fixed = 1;
  endtask

  // Every port is filled to exactly its pause level and then one cell above. Levels differ from port
  // to port, so each bit of the comparison is seen at 0 and at 1.
  task automatic pause_every_port();
    int level [PORTS];
    int n;
    $display("[%0d] pause level on every port", cycle);
    set_reg('h210, 0);
    up_fixed = 0;
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);
    counters(1, 1);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      level[p] = m_q[p] + 16 + (11 * p) % 32 + (p % 4 == 1 ? 64 : 0);
      set_reg('h102 + 16 * p, level[p]);
      set_reg('h103 + 16 * p, level[p] + 1);
    end

    // up to the pause level
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      n = level[p] - m_q[p];
      while (n > 0) begin
        add_cells(p, n > 32 ? 32 : n, p % 8, 0, MUST);
        charge(p, p % 8, n > 32 ? 32 : n);
        n -= 32;
      end
    end
    wait_ports_idle();
    wait_cycles(60);
    counters(0, 1);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (port_xoff[p] !== 1'b0) error($sformatf("port_xoff[%0d] high at its pause level of %0d cells", p, level[p]));
    end

    // one cell above it
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      add_cells(p, 1, p % 8, 0, MUST);
      charge(p, p % 8, 1);
    end
    wait_ports_idle();
    wait_cycles(60);
    counters(0, 1);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (port_xoff[p] !== 1'b1) error($sformatf("port_xoff[%0d] low one cell above its pause level of %0d cells", p, level[p]));
    end
  endtask

  // Assert rst_core_n while port_xoff is high. port_xoff and port_tready fall on the second edge, and
  // port_xoff stays low after the release, where every PAUSE is back at 2,048.
  task automatic xoff_through_reset(logic [15:0] expected);
    if (port_xoff !== expected) error($sformatf("port_xoff %h before the core reset, expected %h", port_xoff, expected));
    $display("[%0d] core reset with port_xoff %h", cycle, port_xoff);
    assert_core_reset();

    // unchanged after the first edge
    @(negedge clk_core);
    if (port_xoff !== expected) error($sformatf("port_xoff %h after the first edge of the core reset, expected %h", port_xoff, expected));

    // low from the second edge
    /*verilator unroll_disable*/
    for (int edge_count = 2; edge_count < 12; edge_count++) begin
      @(negedge clk_core);
      if (port_xoff !== 16'h0 || port_tready !== 16'h0) begin
        error($sformatf("port_xoff %h port_tready %h after edge %0d of the core reset", port_xoff, port_tready, edge_count));
        break;
      end
    end
    release_core_reset();

    // empty buffer in the model
    m_uncommitted = CELLS;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) m_q[p] = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) m_queued[c] = 0;
    wait_cycles(100);
    $display("[%0d] port_xoff %h after the release", cycle, port_xoff);
  endtask

  // malformed and legal configuration packets from the case files
  task automatic replay_config(bit pipelined);
    logic [32:0] packet [$];
    logic [32:0] reply [$];
    logic [32:0] sent [$];
    logic [32:0] header [$];
    int request_index;
    int response_index;
    int packets;
    bit aborted;
    bit flushed;
    bit lost;
    bit sender_done;
    request_index = 0;
    response_index = 0;
    packets = 0;
    sender_done = 0;

    // the second pass is answered from the second list of responses
    if (pipelined) begin
      while (!cfg_response_case[response_index][33]) response_index++;
      response_index++;
    end
    if (!pipelined) begin
      while (!cfg_request_case[request_index][33]) begin
        packet.delete();
        while (packet.size() == 0 || !packet[packet.size() - 1][32]) begin
          packet.push_back(cfg_request_case[request_index][32:0]);
          request_index++;
        end
        cfg_send(packet, flushed, lost);
        cfg_receive(reply, aborted);
        compare_reply(packet, reply, response_index);
        packets++;
      end
    end else begin
      fork
        begin
          while (!cfg_request_case[request_index][33]) begin
            packet.delete();
            while (packet.size() == 0 || !packet[packet.size() - 1][32]) begin
              packet.push_back(cfg_request_case[request_index][32:0]);
              request_index++;
            end
            cfg_send(packet, flushed, lost);
            sent.push_back(packet[0]);
          end
          sender_done = 1;
        end
      join_none
      while (!sender_done || packets < sent.size()) begin
        cfg_receive(reply, aborted);
        if (aborted) break;
        header.delete();
        header.push_back(sent[packets]);
        compare_reply(header, reply, response_index);
        packets++;
      end
    end
    if (!cfg_response_case[response_index][33]) error("fewer responses than the case expects");
    $display("[%0d] %0d configuration packets %s", cycle, packets, pipelined ? "back to back" : "one at a time");
  endtask

  function automatic void compare_reply(logic [32:0] packet [$], logic [32:0] reply [$], ref int response_index);
    /*verilator unroll_disable*/
    for (int i = 0; i < reply.size(); i++) begin
      if (cfg_response_case[response_index][33] || reply[i] !== cfg_response_case[response_index][32:0]) begin
        error($sformatf("request %h: response word %0d is %h, expected %h", packet[0][31:0], i, reply[i], cfg_response_case[response_index][32:0]));
        while (!cfg_response_case[response_index][33] && !cfg_response_case[response_index][32]) response_index++;
        response_index++;
        return;
      end
      response_index++;
    end
    if (reply[0][29:28] == 2'b00 && reply[0][31:30] == 2'b01) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < int'(packet[0][23:16]) && i + 1 < packet.size(); i++) begin
        shadow_write(int'(packet[0][15:0]) + i, packet[i + 1][31:0]);
      end
    end
  endfunction

  task automatic run_config();
    int pcp;
    // mark every entry as an end, so a missing file cannot run the replay off the table
    /*verilator unroll_disable*/
    for (int i = 0; i < 1024; i++) begin
      cfg_request_case[i] = 36'h2_0000_0000;
      cfg_response_case[i] = 36'h2_0000_0000;
    end
    $readmemh("tests/cases/cfg_requests.hex", cfg_request_case);
    $readmemh("tests/cases/cfg_responses.hex", cfg_response_case);
    if (cfg_request_case[0][33] || cfg_response_case[0][33]) error("configuration case files missing");
    cfg_ready_duty = 70;
    replay_config(0);
    replay_config(1);
    cfg_ready_duty = 100;

    // class maps and default classes reach the partitions
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      set_reg('h105 + 16 * p, {8'd0, 3'(p + 7), 3'(p + 6), 3'(p + 5), 3'(p + 4), 3'(p + 3), 3'(p + 2), 3'(p + 1), 3'(p)});
      set_reg('h104 + 16 * p, 7 - p % 8);
    end
    wait_cycles(40);
    add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 12; i++) begin
        pcp = stimulus_random(8);
        add_frame(p, 64 * (1 + i % 3), 16 * (1 + i % 3), i % 4 != 3, pcp, 0, MUST);
      end
    end
    class_sweep();

    // Complement every map entry and default class, so each bit of each port's table is seen at 0 and at 1.
    wait_ports_idle();
    $display("[%0d] complemented class maps", cycle);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      set_reg('h105 + 16 * p, {8'd0, ~sh_map[p]});
      set_reg('h104 + 16 * p, 3'(~sh_default[p]));
    end
    class_sweep();
  endtask

  // one frame of every PCP and one untagged frame on every port
  task automatic class_sweep();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int pcp = 0; pcp < 8; pcp++) add_frame(p, 64, 16, 1, pcp, 0, MUST);
      add_frame(p, 64, 16, 0, 0, 0, MUST);
    end
  endtask

  // frames whose tlast and stated length disagree
  task automatic run_frames();
    int stated [18];
    int beats [18];
    int k;
    stated = '{256, 98, 98, 64, 64, 64, 256, 40, 63, 2049, 3000, 0, 2048, 64, 64, 65, 1518, 100};
    beats = '{25, 30, 25, 1, 2, 3, 4, 10, 16, 513, 3, 1, 512, 16, 600, 17, 380, 25};
    add_flush();
    source_bubble_pct = 10;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 18; i++) begin
        k = (i + p) % 18;
        add_frame(p, stated[k], beats[k], stimulus_random(2) == 1, stimulus_random(8), stimulus_random(2), MUST);
      end
    end
    wait_ports_idle();
    wait_cycles(300);

    // core reset in mid-frame, two ports idle
    /*verilator unroll_disable*/
    for (int p = 0; p < 14; p++) add_frame(p, 2048, 512, 1, p % 8, 0, MUST);
    wait_cycles(120);
    $display("[%0d] core reset in mid-frame", cycle);
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      add_frame(p, 192, 48, 1, p % 8, 0, MUST);
      add_frame(p, 130, 33, 0, 0, 0, MUST);
      add_frame(p, 64, 3, 0, 0, 0, MUST);
    end
  endtask

  // long uplink stalls
  task automatic run_stalls();
    int sizes [5];
    int length;
    int total;
    int out0;
    int t0;
    sizes = '{64, 128, 256, 512, 2048};
    add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      total = 0;
      while (total < 2900) begin
        length = sizes[stimulus_random(5)];
        add_frame(p, length, length / 4, 1, stimulus_random(8), 0, MUST);
        total += length / 4;
      end
    end
    wait_cycles(300);
    up_fixed = 0;
    wait_cycles(400);
    up_fixed = 1;
    wait_cycles(150);
    up_fixed = 0;
    wait_cycles(600);
    up_fixed = 1;

    // recovery with a backlog
    wait_cycles(20);
    t0 = cycle;
    out0 = up_beats;
    wait_cycles(500);
    $display("[%0d] uplink after the stall: %0d beats in %0d cycles", cycle, up_beats - out0, cycle - t0);
    if (up_beats - out0 < cycle - t0 - 5) error("uplink did not recover full rate after a stall");
    up_duty = 60;
    wait_cycles(500);
    up_duty = 100;
  endtask

  // uplink backlog sweep in one class, and four-cell frames
  task automatic run_backlog();
    add_flush();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 100; i++) add_frame(p, 64, 16, 0, 0, 0, MUST);
    end
    wait_cycles(100);
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      wait_cycles(58);
      up_fixed = 0;
      wait_cycles(1);
      up_fixed = 1;
    end
    wait_ports_idle();
    wait_cycles(200);

    // half rate, backlog of at most one frame
    $display("[%0d] half rate, one class", cycle);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p += 2) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 50; i++) add_frame(p, 64, 16, 0, 0, 0, MUST);
    end
    wait_ports_idle();
    wait_cycles(200);

    // four-cell frames of one class
    $display("[%0d] four-cell frames, one class", cycle);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 20; i++) add_frame(p, 256, 64, 0, 0, 0, MUST);
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      wait_cycles(49);
      up_fixed = 0;
      wait_cycles(1 + k % 3);
      up_fixed = 1;
    end
  endtask

  // phase sweep of the two ports of each partition
  task automatic run_phase();
    int low0 [PORTS];
    int in0 [PORTS];
    int t0;
    int offset;
    add_flush();
    wait_ports_idle();
    wait_cycles(50);
    /*verilator unroll_disable*/
    for (int pass = 0; pass < 2; pass++) begin
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        offset = 8 * pass + s;
        /*verilator unroll_disable*/
        for (int i = 0; i < 40; i++) begin
          add_frame(2 * s, 64, 16, 1, i % 8, 0, MUST);
          add_frame(2 * s + 1, 64, 16, 1, (i + 3) % 8, i == 0 ? offset : 0, MUST);
        end
      end
      wait_cycles(60);
      t0 = cycle;
      /*verilator unroll_disable*/
      for (int p = 0; p < ports; p++) begin
        low0[p] = tready_low[p];
        in0[p] = beats_in[p];
      end
      wait_cycles(500);
      /*verilator unroll_disable*/
      for (int s = 0; s < 8; s++) begin
        offset = 8 * pass + s;
        $display("offset %0d: port %0d %0d beats, port %0d %0d beats in %0d cycles", offset, 2 * s,
                 beats_in[2 * s] - in0[2 * s], 2 * s + 1, beats_in[2 * s + 1] - in0[2 * s + 1], cycle - t0);
        /*verilator unroll_disable*/
        for (int p = 2 * s; p < 2 * s + 2; p++) begin
          if (tready_low[p] != low0[p] || beats_in[p] - in0[p] != cycle - t0) error($sformatf("port %0d below full rate at offset %0d", p, offset));
        end
      end
      wait_ports_idle();
      wait_cycles(150);
    end
  endtask

  // port rate for frames that end part-way through a cell
  task automatic run_rate();
    int lengths [2];
    int counts [2];
    int first [2];
    int last [2];
    int base [PORTS];
    int c0 [PORTS];
    int c1 [PORTS];
    int beats;
    real expected;
    real measured;
    lengths = '{65, 1518};
    counts = '{56, 18};
    first = '{10, 11};
    last = '{50, 17};
    add_flush();
    wait_ports_idle();
    wait_cycles(50);
    /*verilator unroll_disable*/
    for (int run = 0; run < 2; run++) begin
      beats = (lengths[run] + 3) / 4;
      expected = 1.0 * beats / (16.0 * ((lengths[run] + 63) / 64));
      /*verilator unroll_disable*/
      for (int p = 0; p < ports; p++) begin
        base[p] = tlast_count[p];
        c0[p] = -1;
        c1[p] = -1;
        /*verilator unroll_disable*/
        for (int i = 0; i < counts[run]; i++) add_frame(p, lengths[run], beats, 1, (p + i) % 8, 0, MUST);
      end
      while (!ports_idle()) begin
        @(negedge clk_core);
        /*verilator unroll_disable*/
        for (int p = 0; p < ports; p++) begin
          if (c0[p] < 0 && tlast_count[p] == base[p] + first[run]) c0[p] = tlast_cycle[p];
          if (c1[p] < 0 && tlast_count[p] == base[p] + last[run]) c1[p] = tlast_cycle[p];
        end
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < ports; p++) begin
        measured = 1.0 * (last[run] - first[run]) * beats / (c1[p] - c0[p]);
        if (p % 4 == 0) $display("%0d-byte frames: port %0d at %0.4f of line rate, formula %0.4f", lengths[run], p, measured, expected);
        if (c0[p] < 0 || c1[p] <= c0[p] || measured < 0.99 * expected || measured > 1.01 * expected) begin
          error($sformatf("port %0d rate %0.4f at %0d bytes, formula %0.4f", p, measured, lengths[run], expected));
        end
      end
      wait_cycles(200);
    end
  endtask

  // strict priority and weighted round robin
  task automatic run_sched();
    int frames;
    int row;
    int entry;
    int t0;
    int cells0 [CLASSES];
    int total;
    real share;
    int weights [4];
    $readmemh("tests/cases/sched_case.hex", sched_case);
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) set_reg('h201 + 16 * c, {16'd0, sched_case[c]});
    frames = int'(sched_case[8]);
    add_flush();
    wait_ports_idle();
    wait_cycles(50);

    // a strict frame held on the uplink while the case is queued
    up_fixed = 0;
    add_cells(15, 32, 7, 0, MUST);
    wait_ports_idle();
    wait_cycles(150);
    /*verilator unroll_disable*/
    for (int i = 0; i < frames; i++) begin
      entry = int'(sched_case[9 + i]);
      add_cells(entry >> 12, entry & 'hFF, (entry >> 8) & 7, 0, MUST);
    end
    wait_ports_idle();
    wait_cycles(200);
    log_on = 1;
    up_fixed = 1;
    t0 = cycle;
    while (log_class.size() < frames + 1 && cycle - t0 < 3000) @(negedge clk_core);
    log_on = 0;
    if (log_class.size() < frames + 1) begin
      error($sformatf("only %0d of %0d frames left the uplink", log_class.size(), frames + 1));
    end else begin
      if (log_port[0] != 15 || log_class[0] != 7) error("the held frame did not leave first");
      // class 0 holds the turn after a core reset
      row = 9 + frames;
      $write("uplink classes:");
      /*verilator unroll_disable*/
      for (int i = 1; i <= frames; i++) $write(" %0d", log_class[i]);
      $write("\n");
      /*verilator unroll_disable*/
      for (int i = 0; i < frames; i++) begin
        if (log_class[i + 1] != int'(sched_case[row + i])) begin
          error($sformatf("frame %0d of the order is class %0d, expected %0d", i, log_class[i + 1], sched_case[row + i]));
          break;
        end
      end
    end
    log_port.delete();
    log_class.delete();
    wait_cycles(100);

    // weighted shares with every class backlogged
    weights = '{8, 4, 2, 1};
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) set_reg('h201 + 16 * c, c < 4 ? weights[c] : 1);
    up_duty = 25;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 100; i++) add_cells(p, 1, p % 4, 0, MAY);
    end
    wait_cycles(400);
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) cells0[c] = class_cells[c];
    wait_cycles(1100);
    total = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) total += class_cells[c] - cells0[c];
    /*verilator unroll_disable*/
    for (int c = 0; c < 4; c++) begin
      share = 1.0 * (class_cells[c] - cells0[c]) / total;
      $display("class %0d weight %0d: %0.3f of %0d cells, expected %0.3f", c, weights[c], share, total, weights[c] / 15.0);
      if (share < weights[c] / 15.0 - 0.03 || share > weights[c] / 15.0 + 0.03) error($sformatf("class %0d share %0.3f", c, share));
    end
    up_duty = 100;
  endtask

  // Drain the buffer and take each port's discard after a core reset, so a directed run starts empty.
  task automatic settle();
    int quiet;
    wait_ports_idle();
    up_duty = 100;
    up_fixed = 1;
    up_allow = -1;
    up_planned = 0;
    quiet = 0;
    while (quiet < 100 && cycle < WATCHDOG_CYCLES - 10) begin
      @(negedge clk_core);
      quiet = up_tvalid ? 0 : quiet + 1;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (discard_pending[p]) add_frame(p, 64, 1, 0, 0, 0, NEVER);
    end
    wait_ports_idle();
    wait_cycles(20);
  endtask

  // Bring the uncommitted cells to 104 with four of them reserved for port 0. Ports 1 to 4 then present
  // 32-cell heads in one cycle, so the fourth in the order is dropped, and a 4-cell head of port 5 behind it
  // is dropped because the dropped head still counts. Port 5 and its class 6 are kept out of the fill, so
  // their thresholds would pass it without that head. Port 0's 4-cell head one cycle later is judged on its
  // reserve alone, while the counters still carry the dropped head.
  task automatic run_candidates();
    int fill_classes [3];
    int n [PORTS];
    int c [PORTS];
    int expected [6];
    logic [31:0] earlier [6][2];
    int remaining;
    int planned;
    int others;
    int others_class;
    int pool;
    int wave;
    int gap;
    bit fits;
    fill_classes = '{0, 5, 7};
    expected = '{1, 1, 1, 1, 0, 0};
    settle();

    // fill the uplink lanes so the counters stand still
    up_fixed = 0;
    add_cells(14, 32, 0, 0, MUST);
    add_cells(15, 32, 0, 0, MUST);
    wait_ports_idle();
    wait_cycles(200);
    counters(1, 1);

    // set every exponent to +3 and reserve four cells for port 0
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h101 + 16 * p, 3);
    /*verilator unroll_disable*/
    for (int k = 0; k < classes; k++) set_reg('h200 + 16 * k, 3);
    set_reg('h100, 4);
    wait_cycles(20);
    counters(0, 0);
    if (m_q[0] != 0) error($sformatf("port 0 holds %0d cells before the case", m_q[0]));

    // Fill in waves from ports 1 to 15 but 5. Each head must fit with every other head of its wave ahead of
    // it, so the order in which a wave is judged does not matter.
    remaining = m_uncommitted - 104;
    $display("[%0d] filling %0d cells, shared pool %0d", cycle, remaining, shared_pool());
    wave = 0;
    while (remaining > 0) begin
      planned = 0;
      /*verilator unroll_disable*/
      for (int p = 1; p < ports; p++) begin
        n[p] = remaining - planned > 32 ? 32 : remaining - planned;
        if (p == 5) n[p] = 0;
        c[p] = fill_classes[(p + wave) % 3];
        planned += n[p];
      end
      /*verilator unroll_disable*/
      for (int p = 1; p < ports; p++) begin
        if (n[p] == 0) continue;
        others = planned - n[p];
        others_class = 0;
        /*verilator unroll_disable*/
        for (int k = 1; k < ports; k++) begin
          if (k != p && c[k] == c[p]) others_class += n[k];
        end
        pool = shared_pool() - others;
        fits = n[p] <= pool && m_q[p] + n[p] <= scale(pool, sh_port_exp[p]) &&
               m_queued[c[p]] + others_class + n[p] <= scale(pool, sh_class_exp[c[p]]);
        if (!fits) error($sformatf("fill head of %0d cells on port %0d would not fit", n[p], p));
      end
      /*verilator unroll_disable*/
      for (int p = 1; p < ports; p++) begin
        if (n[p] == 0) continue;
        charge(p, c[p], n[p]);
        add_cells(p, n[p], c[p], wave == 0 ? 2 * p : 0, MUST);
      end
      remaining -= planned;
      wave++;
    end
    wait_ports_idle();
    wait_cycles(60);
    counters(0, 1);
    if (m_uncommitted != 104 || shared_pool() != 100) error($sformatf("fill left %0d uncommitted cells", m_uncommitted));

    // check that only the dropped head can keep port 5 out
    pool = shared_pool() - 96;
    if (m_q[5] + 4 > scale(pool, sh_port_exp[5]) || m_queued[6] + 4 > scale(pool, sh_class_exp[6])) begin
      error($sformatf("port 5 holds %0d cells and class 6 %0d, so its head fails its own thresholds", m_q[5], m_queued[6]));
    end

    // read the frame counters of ports 0 to 5
    /*verilator unroll_disable*/
    for (int p = 0; p < 6; p++) begin
      reg_read('h108 + 16 * p, 2);
      earlier[p][0] = read_data[0];
      earlier[p][1] = read_data[1];
    end

    // Candidates of request beats taken in cycle T are ordered from port (T + 4) mod 16, so first beats in
    // cycle 10 mod 16 put port 1 first.
    @(posedge clk_core);
    #(0.1);
    gap = ((10 - (cycle - ready_cycle)) % 16 + 16) % 16;
    /*verilator unroll_disable*/
    for (int p = 1; p < 5; p++) add_cells(p, 32, p, gap, p < 4 ? MUST : NEVER);
    add_cells(5, 4, 6, gap, NEVER);
    add_cells(0, 4, 0, gap + 1, MUST);
    /*verilator unroll_disable*/
    for (int p = 1; p < 4; p++) charge(p, p, 32);
    charge(0, 0, 4);
    $display("[%0d] heads of ports 1 to 5 from cycle %0d after the reset, port 0 a cycle later", cycle,
             cycle + gap - ready_cycle);
    wait_ports_idle();
    wait_cycles(60);
    counters(0, 1);
    $display("[%0d] after the heads: uncommitted %0d, shared pool %0d, port 0 holds %0d", cycle, m_uncommitted,
             shared_pool(), m_q[0]);

    // compare each port's outcome
    /*verilator unroll_disable*/
    for (int p = 0; p < 6; p++) begin
      reg_read('h108 + 16 * p, 2);
      if (read_data[0] - earlier[p][0] != 32'(expected[p]) || read_data[1] - earlier[p][1] != 32'(1 - expected[p])) begin
        error($sformatf("port %0d head: %0d admitted, %0d dropped, expected %s", p, read_data[0] - earlier[p][0],
                        read_data[1] - earlier[p][1], expected[p] ? "admitted" : "dropped"));
      end
    end
    set_reg('h100, 0);
    up_fixed = 1;
  endtask

  // Check a head behind candidates of ahead cells in the shared branch. The heads of a trial are all in one
  // class, so every cell ahead is also of its class. The reserve branch ignores the cells ahead.
  function automatic bit fits_behind(int p, int n, int ahead);
    int pool;
    if (m_q[p] + n <= sh_reserve[p] && n <= m_uncommitted) return 1;
    pool = shared_pool() - ahead;
    return n <= pool && m_q[p] + n <= scale(pool, sh_port_exp[p]) &&
           m_queued[TRIAL_CLASS] + ahead + n <= scale(pool, sh_class_exp[TRIAL_CLASS]);
  endfunction

  function automatic int not_below_zero(int value);
    return value < 0 ? 0 : value;
  endfunction

  // Judge the heads of a trial on the counter model, one cycle at a time from cycle first. The high and
  // low bounds of each cycle are its counters with and without the candidates dropped a cycle earlier,
  // whose credit lands in this cycle.
  function automatic void judge_trial(int first);
    bit candidate [TRIAL_HEADS];
    int decided [TRIAL_HEADS];
    int ahead;
    int start;
    int y;
    /*verilator unroll_disable*/
    for (int h = 0; h < trial_heads; h++) begin
      candidate[h] = 0;
      decided[h] = -1;
      trial_admit[h] = 0;
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < TRIAL_SPAN; i++) begin
      y = first + i;
      uncommitted_low[i] = m_uncommitted;
      queued_high[i] = m_queued[TRIAL_CLASS];
      pool_low[i] = not_below_zero(shared_pool());

      // lone checks, three cycles after the request beat
      /*verilator unroll_disable*/
      for (int h = 0; h < trial_heads; h++) begin
        if (trial_beat[h] + 3 == y) candidate[h] = fits_behind(trial_port[h], trial_cells[h], 0);
      end

      // decisions six cycles after it, in port order from (y - 6 + 4) mod 16
      start = (y + 14) % PORTS;
      ahead = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < PORTS; k++) begin
        /*verilator unroll_disable*/
        for (int h = 0; h < trial_heads; h++) begin
          if (candidate[h] && trial_beat[h] + 6 == y && trial_port[h] == (start + k) % PORTS) begin
            trial_admit[h] = fits_behind(trial_port[h], trial_cells[h], ahead);
            ahead += trial_cells[h];
            decided[h] = y;
          end
        end
      end

      // credit last cycle's drops, then charge every candidate of this cycle
      /*verilator unroll_disable*/
      for (int h = 0; h < trial_heads; h++) begin
        if (decided[h] == y - 1 && !trial_admit[h]) charge(trial_port[h], TRIAL_CLASS, -trial_cells[h]);
      end
      uncommitted_high[i] = m_uncommitted;
      queued_low[i] = m_queued[TRIAL_CLASS];
      pool_high[i] = not_below_zero(shared_pool());
      /*verilator unroll_disable*/
      for (int h = 0; h < trial_heads; h++) begin
        if (decided[h] == y) charge(trial_port[h], TRIAL_CLASS, trial_cells[h]);
      end
    end
  endfunction

  // Return the lag of 0 to 3 cycles at which a probe stays within the model's bounds, or -1.
  function automatic int trace_lag(int seen [TRIAL_SPAN], int low [TRIAL_SPAN], int high [TRIAL_SPAN]);
    bit inside_bounds;
    int j;
    /*verilator unroll_disable*/
    for (int lag = 0; lag <= 3; lag++) begin
      inside_bounds = 1;
      /*verilator unroll_disable*/
      for (int i = 0; i < TRIAL_SPAN; i++) begin
        j = i < lag ? 0 : i - lag;
        if (seen[i] < low[j] || seen[i] > high[j]) inside_bounds = 0;
      end
      if (inside_bounds) return lag;
    end
    return -1;
  endfunction

  function automatic string outcome_name(bit admitted);
    if (admitted) return "admitted";
    return "dropped";
  endfunction

  function automatic string trace_text(int values [TRIAL_SPAN]);
    string text;
    text = "";
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  // Outcomes worked out by hand from the admission rules, which the model must reproduce.
  function automatic bit listed_admit(int kind, int h, int d);
    // Case 1: port 1's reserve head leaves S at 20, so port 2 fits at every d. At d = 0 port 2 is first
    // in the order from port 2, and no cells are ahead of it.
    if (kind == 1) return 1;

    // Cases 2 and 3: port 1 is admitted and port 2 dropped, with port 1 ahead of it. Port 3 is dropped at
    // d = 0, behind both in the order from port 1, at d = 1, decided in the cycle in which port 2 still
    // counts, and at d = 4, checked alone in that cycle. At d = -2 and -1 it is decided first and fits.
    // In case 3 S is 400 and the class limit decides: port 2 needs 32 cells in class 0 against 384/16, and
    // port 3 behind port 1 reaches exactly 24 = 384/16, so any cell of port 2 left in Q(0) or S refuses it.
    // Case 4: port 10 is admitted and port 11 dropped by the class limit of S/4. Two cycles later port 12's
    // room and credit are 100 and 30, a sum that carries across 128 in the adder, and its head fits.
    if (h < 2) return h == 0;
    if (kind == 4) return 1;
    return !(d == 0 || d == 1 || d == 4);
  endfunction

  // Hold the uplink behind a 32-cell frame of port 15 from its reserve. The cells that move into the
  // uplink lanes are released within that reserve, so S stays as it was.
  task automatic hold_uplink();
    int waited;
    up_allow = 0;
    add_frame(15, 2048, 512, 0, 0, 0, MUST);
    wait_ports_idle();
    waited = 0;
    while (up_tvalid !== 1'b1 && waited < 300) begin
      @(negedge clk_core);
      waited++;
    end
    if (up_tvalid !== 1'b1) error("port 15's frame never reached the uplink");
    wait_cycles(30);
  endtask

  // let every frame leave, so only the reserves hold the pool
  task automatic release_uplink();
    int quiet;
    wait_ports_idle();
    up_allow = -1;
    quiet = 0;
    while (quiet < 60 && cycle < WATCHDOG_CYCLES - 10) begin
      @(negedge clk_core);
      quiet = up_tvalid ? 0 : quiet + 1;
    end
  endtask

  // One trial of a case, with the uplink held. Port 1's request beat is taken in cycle T, chosen with
  // (T + 4) mod 16 = start, and the last head's request beat in T + d.
  task automatic spacing_trial(int kind, int d, ref string probe_faults);
    logic [31:0] value;
    int start;
    int now;
    int t;
    int first;
    int i;
    int pool;
    int lag_uncommitted;
    int lag_queued;
    int lag_pool;
    bit admitted;
    string line;
    string wrong;
    string outside;

    // load the model, with port 15's frame the only one committed
    reg_read('h0001, 3);
    m_uncommitted = int'(read_data[1]);
    pool = int'(read_data[2]);
    get_reg('h106 + 16 * 15, value);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) m_q[p] = 0;
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) m_queued[c] = 0;
    m_q[15] = int'(value);
    m_queued[7] = m_q[15];
    if (m_uncommitted + m_q[15] != CELLS || pool != shared_pool()) begin
      error($sformatf("case %0d d=%0d: uncommitted %0d, shared pool %0d and port 15 at %0d before the heads", kind, d,
                      m_uncommitted, pool, m_q[15]));
    end

    // heads of the case
    start = kind == 1 ? 2 : kind == 4 ? 10 : 1;
    @(posedge clk_core);
    #(0.1);
    now = cycle - ready_cycle;
    t = now + 5;
    t += ((start - 4 - t) % PORTS + PORTS) % PORTS;
    if (kind == 1) begin
      trial_heads = 2;
      trial_port = '{1, 2, 0};
      trial_cells = '{10, 20, 0};
      trial_beat = '{t, t + d, 0};
    end else if (kind == 4) begin
      trial_heads = 3;
      trial_port = '{10, 11, 12};
      trial_cells = '{16, 30, 8};
      trial_beat = '{t, t, t + d};
    end else begin
      trial_heads = 3;
      trial_port = '{1, 2, 3};
      trial_cells = '{16, 16, 8};
      trial_beat = '{t, t, t + d};
    end
    /*verilator unroll_disable*/
    for (int h = 0; h < trial_heads; h++) add_cells(trial_port[h], trial_cells[h], TRIAL_CLASS, trial_beat[h] - 3 - now, MAY);
    first = d < 0 ? t + d : t;
    judge_trial(first);

    // follow the counters through the decisions
    while (cycle - ready_cycle < first + TRIAL_SPAN) begin
      @(negedge clk_core);
      i = cycle - ready_cycle - first;
`ifdef INTERNAL_CHECKS
      if (i >= 0 && i < TRIAL_SPAN) begin
        uncommitted_seen[i] = int'(dut.uncommitted);
        queued_seen[i] = int'(dut.committed_class[12 * TRIAL_CLASS +: 12]);
        pool_seen[i] = int'(dut.shared_pool);
      end
`endif
    end

    // compare each head with the list and the model
    line = $sformatf("[%0d] case %0d d=%0d (T = %0d):", cycle, kind, d, t);
    wrong = "";
    /*verilator unroll_disable*/
    for (int h = 0; h < trial_heads; h++) begin
      get_reg('h106 + 16 * trial_port[h], value);
      admitted = int'(value) == trial_cells[h];
      line = {line, $sformatf(" port %0d %s", trial_port[h], outcome_name(admitted))};
      if (value != 0 && !admitted) wrong = {wrong, $sformatf(" port %0d holds %0d cells", trial_port[h], value)};
      if (admitted != listed_admit(kind, h, d)) begin
        wrong = {wrong, $sformatf(" port %0d %s, expected %s", trial_port[h], outcome_name(admitted),
                                  outcome_name(listed_admit(kind, h, d)))};
      end
      if (trial_admit[h] != listed_admit(kind, h, d)) error($sformatf("bench model disagrees for port %0d", trial_port[h]));
    end

    // Each probe must stay within the counters allowed in each cycle, at one lag for the whole trial.
`ifdef INTERNAL_CHECKS
    lag_uncommitted = trace_lag(uncommitted_seen, uncommitted_low, uncommitted_high);
    lag_queued = trace_lag(queued_seen, queued_low, queued_high);
    lag_pool = trace_lag(pool_seen, pool_low, pool_high);
    outside = "";
    if (lag_uncommitted < 0) outside = {outside, " UNCOMMITTED"};
    if (lag_queued < 0) outside = {outside, $sformatf(" QUEUED(%0d)", TRIAL_CLASS)};
    if (lag_pool < 0) outside = {outside, " SHARED_POOL"};
    if (outside != "") begin
      line = {line, "; outside the model:", outside};
    end else begin
      line = {line, $sformatf("; counters follow the model, %0d/%0d/%0d cycles late", lag_uncommitted, lag_queued,
                              lag_pool)};
    end
`endif
    $display("%s", line);
    if (wrong != "") error($sformatf("case %0d d=%0d:%s", kind, d, wrong));

    // show the traces of the first trial of a case that leaves the model
`ifdef INTERNAL_CHECKS
    if (outside != "" && probe_faults == "") begin
      $display("  counters from cycle %0d on, against the bounds of the model:", first);
      $display("  UNCOMMITTED  %s", trace_text(uncommitted_seen));
      $display("    low        %s", trace_text(uncommitted_low));
      $display("    high       %s", trace_text(uncommitted_high));
      $display("  QUEUED(%0d)    %s", TRIAL_CLASS, trace_text(queued_seen));
      $display("    low        %s", trace_text(queued_low));
      $display("    high       %s", trace_text(queued_high));
      $display("  SHARED_POOL  %s", trace_text(pool_seen));
      $display("    low        %s", trace_text(pool_low));
      $display("    high       %s", trace_text(pool_high));
    end
    if (outside != "") probe_faults = {probe_faults, $sformatf(" %0d", d)};
`endif
    release_uplink();
  endtask

  // Three cases of heads at spacings d = -2 to +9, each d from the same counters: a reserve head ahead of
  // a shared one, a dropped candidate ahead of a later head, and the same against a binding class limit. A
  // fourth case, at d = 2 alone, gives port 12 a room and credit whose sum carries across 128.
  task automatic run_spacing();
    string probe_faults;
    /*verilator unroll_disable*/
    for (int kind = 1; kind <= 4; kind++) begin
      assert_core_reset();
      wait_cycles(12);
      release_core_reset();
      settle();

      // reserves for S = 20, 24, 400 or 146, class 0 at -4 in case 3 and -2 in case 4, port 12 at 0
      /*verilator unroll_disable*/
      for (int c = 0; c < classes; c++) begin
        set_reg('h200 + 16 * c, (kind == 3 && c == 0) ? -4 : (kind == 4 && c == 0) ? -2 : 3);
      end
      set_reg('h104 + 16 * 15, 7);
      set_reg('h100 + 16 * 15, 32);
      if (kind == 1) set_reg('h100 + 16 * 1, 48);
      if (kind == 4) set_reg('h101 + 16 * 12, 0);
      set_reg('h100 + 16 * 14, kind == 1 ? 1948 : kind == 2 ? 1992 : kind == 3 ? 1616 : 1870);
      case (kind)
        1: $display("[%0d] case 1: port 1 from its reserve at T, port 2 at T + d, (T + 4) mod 16 = 2", cycle);
        2: $display("[%0d] case 2: ports 1 and 2 at T, port 3 at T + d, (T + 4) mod 16 = 1", cycle);
        3: $display("[%0d] case 3: as case 2 under the class limit S/16", cycle);
        default: $display("[%0d] case 4: ports 10 and 11 at T, port 12 at T + 2, (T + 4) mod 16 = 10", cycle);
      endcase

      probe_faults = "";
      /*verilator unroll_disable*/
      for (int d = (kind == 4 ? 2 : -2); d <= (kind == 4 ? 2 : 9); d++) begin
        hold_uplink();
        spacing_trial(kind, d, probe_faults);
      end
`ifdef INTERNAL_CHECKS
      if (probe_faults != "") begin
        error($sformatf("case %0d: a counter left the allowed values at d =%s", kind, probe_faults));
      end
`else
      $display("[%0d] case %0d: counters per cycle not checked without INTERNAL_CHECKS", cycle, kind);
`endif
    end
  endtask

  // Raise RESERVE(3) to exactly the shared pool and lower it again while four ports send frames from their
  // reserves. Such frames leave S as it was, so every raise leaves the unused reservations at U and must be
  // answered with status 00 (Interface description, Admission and Packets).
  task automatic run_reserve_raise();
    localparam int RAISES = 80;
    localparam int LEAD = 64;
    int sending [4];
    int first [PORTS];
    int start [4];
    int sent;
    int refused;
    int pool;
    logic [31:0] value;
    sending = '{1, 4, 5, 6};
    assert_core_reset();
    wait_cycles(12);
    release_core_reset();
    settle();

    // reserves for S = 2,048 - 4 x 150 - 1,408 = 40
    foreach (sending[k]) set_reg('h100 + 16 * sending[k], 150);
    set_reg('h100 + 16 * 2, 1408);
    expect_reg('h0003, 40);
    $display("[%0d] reserves of 150 on ports 1, 4, 5 and 6 and 1,408 on port 2, shared pool 40", cycle);

    // start the four ports four cycles apart, so a decision falls in every fourth cycle
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) first[p] = frame_count[p];
    foreach (sending[k]) begin
      add_frame(sending[k], 64, 16, 0, 0, 4 * k, MUST);
      /*verilator unroll_disable*/
      for (int i = 1; i < LEAD; i++) add_frame(sending[k], 64, 16, 0, 0, 0, MUST);
    end
    wait_cycles(100);

    // raise to the pool and lower again, at random phases of the traffic
    refused = 0;
    /*verilator unroll_disable*/
    for (int i = 1; i <= RAISES; i++) begin
      // Keep LEAD frames queued a port, far more than one pass of the loop takes. A port that ran dry would
      // restart in step with the others and lose the spacing of the decisions.
      foreach (sending[k]) begin
        /*verilator unroll_disable*/
        for (int n = frame_count[sending[k]] - next_frame[sending[k]]; n < LEAD; n++) begin
          add_frame(sending[k], 64, 16, 0, 0, 0, MUST);
        end
      end
      reg_write('h130, 40);
      if (read_status != ST_OK) begin
        refused++;
        if (refused <= 5) $display("[%0d] raise %0d of RESERVE(3) to 40 got status %0d", cycle, i, read_status);
      end
      reg_write('h130, 0);
      if (read_status != ST_OK) error($sformatf("lowering RESERVE(3) to 0 got status %0d", read_status));
      wait_cycles(stimulus_random(41));

      // show the pool and check that the senders stay well inside their reserves
      if (i % 20 == 0) begin
        get_reg('h0003, value);
        pool = int'(value);
        foreach (sending[k]) begin
          get_reg('h106 + 16 * sending[k], value);
          if (value >= 10) error($sformatf("COMMITTED(%0d) is %0d, the case needs it below 10", sending[k], value));
        end
        $display("[%0d] %0d of %0d raises done, %0d refused, shared pool %0d", cycle, i, RAISES, refused, pool);
      end
    end
    expect_reg('h130, 0);

    // check that the frames ran back to back, four cycles apart
    wait_ports_idle();
    wait_cycles(100);
    foreach (sending[k]) begin
      sent = frame_count[sending[k]] - first[sending[k]];
      start[k] = tlast_cycle[sending[k]] + 1 - 16 * sent;
      if (start[k] != start[0] + 4 * k) begin
        error($sformatf("port %0d sent %0d frames up to cycle %0d, not back to back four cycles after port %0d",
                        sending[k], sent, tlast_cycle[sending[k]], sending[0]));
      end
    end

    // every frame sent must have been admitted
    foreach (sending[k]) begin
      sent = frame_count[sending[k]] - first[sending[k]];
      reg_read('h108 + 16 * sending[k], 3);
      if (read_status != ST_OK) error("statistics read failed");
      $display("port %0d: %0d frames sent, %0d admitted, %0d dropped", sending[k], sent, read_data[0], read_data[1]);
      if (int'(read_data[0]) != sent || read_data[1] != 0) begin
        error($sformatf("port %0d admitted %0d and dropped %0d of %0d frames", sending[k], read_data[0], read_data[1], sent));
      end
    end
    $display("[%0d] %0d of %0d raises of RESERVE(3) to the shared pool refused", cycle, refused, RAISES);
    if (refused > 0) error($sformatf("%0d of %0d raises of RESERVE(3) from 0 to 40 with S = 40 refused", refused, RAISES));
  endtask

  // Stall the uplink until admission stops, with every class strict and partition p's ports in class p,
  // then measure the uplink while the ports keep sending 64-byte frames.
  task automatic run_refill();
    logic [31:0] value;
    int t0;
    int out0;
    real rate;
    settle();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h101 + 16 * p, 3);
    /*verilator unroll_disable*/
    for (int k = 0; k < classes; k++) begin
      set_reg('h200 + 16 * k, 3);
      set_reg('h201 + 16 * k, 'h100);
    end
    up_fixed = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 360; i++) add_cells(p, 1, p / 2, 0, MAY);
    end

    // hold the uplink until admission stops
    wait_cycles(2000);
    value = CELLS;
    /*verilator unroll_disable*/
    for (int poll = 0; poll < 20 && value >= 64; poll++) begin
      get_reg('h0002, value);
      if (value >= 64) wait_cycles(100);
    end
    if (value >= 64) error($sformatf("buffer never filled, %0d cells uncommitted", value));
    $display("[%0d] uplink stalled with %0d cells uncommitted", cycle, value);
    wait_cycles(100);

    // measure from the rise of up_tready
    up_fixed = 1;
    t0 = cycle + 5;
    wait_until(t0);
    out0 = up_beats;
    wait_until(t0 + 2500);
    rate = 100.0 * (up_beats - out0) / 2500.0;
    $display("[%0d] uplink after the stall: %0d beats in 2500 cycles", cycle, up_beats - out0);
    $display("FIGURE refill_uplink_pct %0.2f", rate);
    if (rate < 95.0) error($sformatf("uplink at %0.2f%% of a beat a cycle after the stall", rate));
    if (ports_idle()) error("the ports ran out of frames inside the window");
  endtask

  // read every writable register
  task automatic take_snapshot(int index);
    int k;
    k = 0;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      reg_read('h100 + 16 * p, 6);
      if (read_status != ST_OK) error("register snapshot failed");
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) begin
        snapshot[index][k] = read_data[i];
        k++;
      end
    end
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) begin
      reg_read('h200 + 16 * c, 2);
      if (read_status != ST_OK) error("register snapshot failed");
      /*verilator unroll_disable*/
      for (int i = 0; i < 2; i++) begin
        snapshot[index][k] = read_data[i];
        k++;
      end
    end
  endtask

  function automatic int snapshot_address(int k);
    return k < 96 ? 'h100 + 16 * (k / 6) + k % 6 : 'h200 + 16 * ((k - 96) / 2) + (k - 96) % 2;
  endfunction

  // assert rst_mgmt_n alone for four cycles of mgmt_clk
  task automatic pulse_mgmt_reset();
    assert_mgmt_reset();
    repeat (4) @(negedge mgmt_clk);
    release_mgmt_reset();
  endtask

  // Send a packet and assert rst_mgmt_n alone once beat cut has been taken, while the sender offers the
  // next beat and holds it until it is taken.
  task automatic cfg_send_cut(input logic [32:0] words [$], input int cut, output bit flushed, output bit lost);
    int i;
    bit reset_done;
    i = 0;
    flushed = 0;
    lost = 0;
    reset_done = 0;
    while (i < words.size()) begin
      @(negedge mgmt_clk);
      if (!reset_done && i == cut + 1) begin
        reset_done = 1;
        fork
          pulse_mgmt_reset();
        join_none
      end
      cfg_offer(words, i, flushed, lost);
    end
    @(negedge mgmt_clk);
    cfg_in_tvalid = 0;
    cfg_in_tdata = 32'(next_random(mgmt_seed));
    if (!reset_done) pulse_mgmt_reset();
    wait (rst_mgmt_n);
  endtask

  // Cut a three-register write with rst_mgmt_n after each of its beats, let the sender finish it, and
  // repeat it whole. Every data word but the last reads as a write header, so a decoder that takes the
  // rest of a cut packet as a new one writes CLASS_EXP(7) or SCHED(7).
  task automatic run_cfg_cut();
    logic [32:0] packet [$];
    logic [32:0] reply [$];
    logic [31:0] old_values [3];
    logic [31:0] new_values [3];
    logic [31:0] value;
    string outcome;
    bit flushed;
    bit lost;
    bit aborted;
    settle();
    packet.push_back({1'b0, cfg_header(1, 3, 'h132)});
    packet.push_back({1'b0, 32'h4002_0270});
    packet.push_back({1'b0, 32'h4001_0271});
    packet.push_back({1'b1, 32'h0000_0105});
    new_values = '{32'h270, 32'h271, 32'h5};
    take_snapshot(0);
    /*verilator unroll_disable*/
    for (int cut = 0; cut < 4; cut++) begin
      old_values = '{32'(1000 + cut), 32'(900 + cut), 32'(1 + cut)};
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) set_reg('h132 + i, old_values[i]);
      cfg_send_cut(packet, cut, flushed, lost);
      if (flushed) outcome = "rest discarded";
      else if (lost) outcome = "last beat lost in the reset";
      else outcome = "whole before the reset";
      $display("[%0d] management reset after beat %0d of the write: %s", cycle, cut, outcome);
      if (flushed) begin
        cfg_receive(reply, aborted);
        if (aborted) error("discard answer cut by a management reset");
        else check_discard_answer(reply);
      end

      // each register old or new, nothing else written
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        get_reg('h132 + i, value);
        if (value != old_values[i] && value != new_values[i]) begin
          error($sformatf("register %h reads %h after the cut write, expected %h or %h", 'h132 + i, value,
                          old_values[i], new_values[i]));
        end
      end
      expect_reg('h270, snapshot[0][110]);
      expect_reg('h271, snapshot[0][111]);

      // repeat the packet whole
      cfg_transact(packet);
      if (read_status != ST_OK) error($sformatf("repeated write got status %0d", read_status));
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) begin
        expect_reg('h132 + i, new_values[i]);
        shadow_write('h132 + i, new_values[i]);
      end
    end

    // restore and compare every writable register
    set_reg('h132, 2048);
    set_reg('h133, 2048);
    set_reg('h134, 0);
    take_snapshot(1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 112; k++) begin
      if (snapshot[1][k] !== snapshot[0][k]) begin
        error($sformatf("register %h changed from %h to %h", snapshot_address(k), snapshot[0][k], snapshot[1][k]));
      end
    end
  endtask

  // Sweep rst_mgmt_n across a write of CLASS_MAP(5) that changes every bit, in steps of 0.47 ns from the
  // write's last beat until after it reaches the core. The steps keep every assertion off both clocks.
  task automatic run_cfg_cross();
    logic [32:0] packet [$];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit flushed;
    bit lost;
    int olds;
    int news;
    real delay;
    settle();
    get_reg('h155, old_value);
    olds = 0;
    news = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) begin
      new_value = {8'd0, ~old_value[23:0]};
      packet.delete();
      packet.push_back({1'b0, cfg_header(1, 1, 'h155)});
      packet.push_back({1'b1, new_value});
      delay = 0.31 + 0.47 * k;
      cfg_send(packet, flushed, lost);
      #(delay);
      mgmt_reset_fall();
      repeat (5) @(negedge mgmt_clk);
      release_mgmt_reset();
      get_reg('h155, value);
      if (value == new_value) begin
        news++;
      end else if (value == old_value) begin
        olds++;
      end else begin
        error($sformatf("CLASS_MAP(5) reads %h after a reset %0.2f ns past the write, expected %h or %h", value,
                        delay, old_value, new_value));
      end
      old_value = value;
      sh_map[5] = value[23:0];
    end
    $display("[%0d] %0d resets kept the old class map, %0d the new one", cycle, olds, news);
    if (olds == 0 || news == 0) error("the resets never met the write in the crossing");
    set_reg('h155, 24'hFAC688);
  endtask

  // Cut a 10-cell frame on the uplink with rst_core_n after its beat 3, then send a 2-cell frame. The
  // marker must close the cut frame and the new frame must leave as one of its own.
  task automatic run_uplink_cut();
    int cut_frame;
    int next;
    int markers_before;
    settle();
    up_fixed = 0;
    cut_frame = frame_count[6];
    add_cells(6, 10, 3, 0, MUST);
    wait_ports_idle();
    wait_cycles(60);

    // let four beats go, then hold the uplink
    up_allow = 4;
    up_fixed = 1;
    while (up_allow > 0 && cycle < WATCHDOG_CYCLES - 10) @(negedge clk_core);
    wait_cycles(2);
    if (!up_in_frame || up_port != 6 || up_seq != cut_frame || up_beat != 4) begin
      error($sformatf("uplink is not after beat 3 of frame 6/%0d", cut_frame));
    end
    $display("[%0d] core reset after beat 3 of frame 6/%0d", cycle, cut_frame);
    markers_before = markers;
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();

    // hold the marker for a while, then a 2-cell frame behind it
    wait_cycles(12);
    up_allow = -1;
    add_flush();
    next = frame_count[9] + 1;
    add_cells(9, 2, 4, 0, MUST);
    wait_ports_idle();
    wait_cycles(100);
    if (markers != markers_before + 1) error($sformatf("%0d markers after the core reset", markers - markers_before));
    if (cut_port != 6 || cut_seq != cut_frame || cut_beats != 4) begin
      error($sformatf("the marker closed %0d beats of frame %0d/%0d", cut_beats, cut_port, cut_seq));
    end
    if (f_state[9][next] != F_RECEIVED) error($sformatf("frame 9/%0d behind the marker is %s", next, state_name(f_state[9][next])));
  endtask

  // Wait until count more uplink frames have ended, or give up after limit cycles.
  task automatic wait_uplink_frames(int count, int limit);
    int target;
    int start;
    target = up_frames + count;
    start = cycle;
    while (up_frames < target && cycle - start < limit && cycle < WATCHDOG_CYCLES - 10) @(negedge clk_core);
    if (up_frames < target) error($sformatf("only %0d of %0d frames left the uplink", count - (target - up_frames), count));
  endtask

  // Queue the stall plans of one frame length: one stall before each beat, two stalls on neighbouring
  // beats, and a stall before every beat, each with a hold of one cycle and of several.
  function automatic int add_stall_plans(input int cells, input int length, ref int port, input int first_port,
                                         input int last_port, input int cls, input int gap);
    int holds [2];
    int frames;
    logic [31:0] all;
    holds = '{1, 4};
    frames = 0;
    all = 32'((64'd1 << cells) - 64'd1);
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < cells; k++) begin
        add_stalled_frame(port, length, (length + 3) / 4, 1, cls, gap, MUST, 32'd1 << k, holds[h]);
        port = port == last_port ? first_port : port + 1;
        frames++;
      end
      /*verilator unroll_disable*/
      for (int k = 0; k + 1 < cells; k++) begin
        add_stalled_frame(port, length, (length + 3) / 4, 1, cls, gap, MUST, 32'd3 << k, holds[h]);
        port = port == last_port ? first_port : port + 1;
        frames++;
      end
      add_stalled_frame(port, length, (length + 3) / 4, 1, cls, gap, MUST, all, holds[h]);
      port = port == last_port ? first_port : port + 1;
      frames++;
    end
    return frames;
  endfunction

  // Stall the uplink before every beat position of frames of several lengths, first with a backlog
  // queued, where every cycle with up_tready high must move a beat, then with frames that arrive one at a
  // time, so a stall also meets a lane that is filling or running dry.
  task automatic run_stall_sweep();
    int lengths [6];
    int sparse [4];
    int port;
    int frames;
    int beats0;
    int ready0;
    int idle0;
    int t0;
    real ready_use;
    lengths = '{1, 2, 3, 5, 8, 13};
    sparse = '{1, 2, 3, 5};
    settle();

    // queue the backlog with the uplink held, sixteen stalled one-cell strict frames of one port first
    set_reg('h271, 'h100);
    up_fixed = 0;
    frames = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) begin
      add_stalled_frame(15, 64, 16, 1, 7, 0, MUST, 32'd1, 1 + i % 3);
      frames++;
    end
    port = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) frames += add_stall_plans(lengths[i], 64 * lengths[i], port, 0, 14, i % 7, 0);
    wait_ports_idle();
    wait_cycles(100);

    // release the plan and count the cycles with up_tready high until the last frame has left
    $display("[%0d] stall sweep over %0d queued frames", cycle, frames);
    beats0 = up_beats;
    ready0 = ready_cycles;
    idle0 = ready_idle;
    t0 = cycle;
    up_planned = 1;
    wait_uplink_frames(frames, 6000);
    ready_use = 100.0 * (end_beats - beats0) / (end_ready - ready0);
    $display("[%0d] %0d beats in %0d cycles, %0d of them with up_tready high", cycle, end_beats - beats0, cycle - t0,
             end_ready - ready0);
    $display("FIGURE stall_sweep_ready_pct %0.2f", ready_use);
    if (end_idle != idle0) error($sformatf("up_tvalid low in %0d cycles with up_tready high and frames queued", end_idle - idle0));

    // one port, a frame at a time, the last cell part-filled
    frames = 0;
    port = 3;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      frames += add_stall_plans(sparse[i], sparse[i] == 1 ? 64 : 64 * sparse[i] - 20, port, 3, 3, 2, 40);
    end
    $display("[%0d] stall sweep over %0d frames arriving one at a time", cycle, frames);
    wait_uplink_frames(frames, 12000);
    up_planned = 0;
    up_fixed = 1;
    set_reg('h271, 1);
  endtask

  // Random up_tready at several duty cycles over a long workload of every length, class and port. The
  // buffer fills and admission drops frames, so every frame may be dropped, but each admitted frame must
  // leave whole, and the frame counters are reconciled at the end.
  task automatic run_ready_random();
    int duties [5];
    int total;
    int length;
    int beats0;
    int ready0;
    int t0;
    real rate;
    real ready_use;
    duties = '{50, 90, 70, 30, 10};
    settle();

    // class 6 strict, the others weighted 1 to 4
    set_reg('h261, 'h100);
    /*verilator unroll_disable*/
    for (int c = 0; c < 6; c++) set_reg('h201 + 16 * c, 1 + c % 4);
    /*verilator unroll_disable*/
    for (int i = 0; i < 5; i++) begin
      up_duty = duties[i];
      /*verilator unroll_disable*/
      for (int p = 0; p < ports; p++) begin
        total = 0;
        while (total < 1000) begin
          length = 64 + stimulus_random(1985);
          add_frame(p, length, (length + 3) / 4, stimulus_random(4) != 0, stimulus_random(8), stimulus_random(3), MAY);
          total += (length + 3) / 4;
        end
      end
      wait_cycles(i == 0 ? 400 : 100);
      beats0 = up_beats;
      ready0 = ready_cycles;
      t0 = cycle;
      wait_ports_idle();
      rate = 100.0 * (up_beats - beats0) / (cycle - t0);
      ready_use = 100.0 * (up_beats - beats0) / (ready_cycles - ready0);
      $display("[%0d] up_tready at %0d%%: %0d beats in %0d cycles, %0d with up_tready high", cycle, duties[i],
               up_beats - beats0, cycle - t0, ready_cycles - ready0);
      $display("FIGURE ready_random_%0d_pct %0.2f", duties[i], rate);
      $display("FIGURE ready_random_%0d_ready_pct %0.2f", duties[i], ready_use);
      if (ready_use < 99.0) error($sformatf("%0.2f%% of the cycles with up_tready high moved a beat at a duty of %0d%%", ready_use, duties[i]));
    end
    up_duty = 100;
    set_reg('h261, 1);
    /*verilator unroll_disable*/
    for (int c = 0; c < 6; c++) set_reg('h201 + 16 * c, 1);
  endtask

  // long stalls, the stall sweep and random up_tready in one run
  task automatic run_uplink();
    run_stalls();
    run_stall_sweep();
    run_ready_random();
  endtask

  // Fill the memory to its last cell through every port's reserve of 128 cells, with the uplink held,
  // in frames of up to most cells.
  task automatic fill_to_last_cell(int most);
    int n;
    int cells;
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      cells = 0;
      while (cells < 128) begin
        n = 1 + stimulus_random(most);
        if (n > 128 - cells) n = 128 - cells;
        add_cells(p, n, (p + cells) % 8, 0, MUST);
        cells += n;
      end
    end
    wait_ports_idle();
    wait_cycles(60);

    // the uplink lanes hold cells that have left the memory, so top their ports up again
    counters(1, 1);
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) begin
      if (m_q[p] < 128) add_cells(p, 128 - m_q[p], p % 8, 0, MUST);
    end
    wait_ports_idle();
    wait_cycles(60);
    expect_reg('h0001, 0);
    $display("[%0d] memory full", cycle);
  endtask

  // Fill the memory to its last cell with class 5 strict, then free three cells at a time by uplink
  // bursts and refill them from ports 4, 6 and 8 through reserves raised by one cell. Partition 0 wrote
  // class 5 one cell a transpose frame, so the three cells freed lie in neighbouring banks, and the
  // refill cells of partitions 2 to 4 are written in three cycles in a row, each into a bank with one
  // free row. The memory is then drained and filled to the last cell again, so every row of every bank
  // has held a cell twice.
  task automatic run_full_buffer();
    int fill_ports [11];
    int refill_ports [3];
    int share;
    int n;
    int cells;
    fill_ports = '{2, 3, 5, 7, 9, 10, 11, 12, 13, 14, 15};
    refill_ports = '{4, 6, 8};
    settle();
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) begin
      set_reg('h200 + 16 * c, 3);
      set_reg('h201 + 16 * c, c == 5 ? 'h100 : 1);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h101 + 16 * p, 3);
    up_fixed = 0;

    // class 5 from both ports of partition 0
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      add_cells(0, 1, 5, 0, MUST);
      add_cells(1, 1, 5, 0, MUST);
    end
    wait_ports_idle();
    wait_cycles(60);

    // the rest through the reserves of eleven ports
    counters(1, 1);
    share = m_uncommitted / 11;
    /*verilator unroll_disable*/
    for (int i = 10; i >= 0; i--) set_reg('h100 + 16 * fill_ports[i], i == 0 ? m_uncommitted - 10 * share : share);
    /*verilator unroll_disable*/
    for (int i = 0; i < 11; i++) begin
      cells = 0;
      while (cells < sh_reserve[fill_ports[i]]) begin
        n = 1 + stimulus_random(8);
        if (n > sh_reserve[fill_ports[i]] - cells) n = sh_reserve[fill_ports[i]] - cells;
        add_cells(fill_ports[i], n, (i + cells) % 5, 0, MUST);
        cells += n;
      end
    end
    wait_ports_idle();
    wait_cycles(60);
    counters(1, 1);
    if (m_uncommitted > 0) begin
      set_reg('h120, sh_reserve[2] + m_uncommitted);
      add_cells(2, m_uncommitted, 0, 0, MUST);
      wait_ports_idle();
      wait_cycles(60);
    end
    expect_reg('h0001, 0);
    $display("[%0d] memory full", cycle);

    // bursts of three beats, each refilled by three ports
    /*verilator unroll_disable*/
    for (int burst = 0; burst < 16; burst++) begin
      up_allow = 3;
      up_fixed = 1;
      wait_cycles(20);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) set_reg('h100 + 16 * refill_ports[i], burst + 1);
      /*verilator unroll_disable*/
      for (int i = 0; i < 3; i++) add_cells(refill_ports[i], 1, 6 + i % 2, 0, MUST);
      wait_ports_idle();
      wait_cycles(40);
    end
    up_allow = -1;
    settle();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h100 + 16 * p, 0);
    expect_reg('h0001, CELLS);
    $display("[%0d] memory empty after the bursts", cycle);

    // every port to a reserve of 128 cells
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h100 + 16 * p, 128);
    up_fixed = 0;
    fill_to_last_cell(8);
    settle();
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h100 + 16 * p, 0);
    /*verilator unroll_disable*/
    for (int c = 0; c < classes; c++) begin
      set_reg('h200 + 16 * c, 0);
      set_reg('h201 + 16 * c, 1);
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < ports; p++) set_reg('h101 + 16 * p, 0);
  endtask

  // every directed case in one run
  task automatic run_directed();
    run_cfg_cut();
    run_cfg_cross();
    run_candidates();
    run_refill();
    run_full_buffer();
    run_uplink_cut();
  endtask

  // time zero
  initial begin
    ports = PORTS;
    classes = CLASSES;
    errors = 0;
    cycle = 0;
    mgmt_cycle = 0;
    checks_on = 0;
    core_in_reset = 1;
    core_reset_cycle = 0;
    mgmt_reset_cycle = 0;
    ready_cycle = 0;
    rst_core_n = 0;
    rst_mgmt_n = 0;
    port_tvalid = '0;
    port_tlast = '0;
    port_tdata = '0;
    port_tuser = '0;
    up_tready = 0;
    cfg_in_tvalid = 0;
    cfg_in_tdata = '0;
    cfg_in_tlast = 0;
    cfg_out_tready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    stimulus_seed = 32'h1234_5678;
    uplink_seed = 32'h0BAD_F00D;
    mgmt_seed = 32'h2545_F491;
    source_bubble_pct = 0;
    up_fixed = 1;
    up_duty = 100;
    up_in_frame = 0;
    up_bad = 0;
    up_port = 0;
    up_seq = 0;
    up_beat = 0;
    up_cells = 0;
    up_user_first = '0;
    up_was_stalled = 0;
    up_data_held = '0;
    up_keep_held = '0;
    up_user_held = '0;
    up_last_held = 0;
    up_beats = 0;
    up_frames = 0;
    up_allow = -1;
    up_planned = 0;
    stall_left = 0;
    stall_port = -1;
    stall_seq = -1;
    stall_beat = -1;
    ready_cycles = 0;
    ready_idle = 0;
    end_beats = 0;
    end_ready = 0;
    end_idle = 0;
    marker_due = 1;
    markers = 0;
    cut_port = -1;
    cut_seq = -1;
    cut_beats = -1;
    log_on = 0;
    cfg_ready_duty = 100;
    cfg_out_stalled = 0;
    cfg_out_held = '0;
    read_status = 0;
    request_pending = 0;
    flush_due = 1;
    m_uncommitted = CELLS;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) read_data[i] = '0;
    /*verilator unroll_disable*/
    for (int c = 0; c < CLASSES; c++) begin
      class_cells[c] = 0;
      m_queued[c] = 0;
    end
    /*verilator unroll_disable*/
    for (int p = 0; p < PORTS; p++) begin
      frame_count[p] = 0;
      next_frame[p] = 0;
      cur_frame[p] = -1;
      cur_beat[p] = 0;
      gap_left[p] = 0;
      oldest[p] = 0;
      port_xfer[p] = 0;
      discard_pending[p] = 0;
      beats_in[p] = 0;
      tlast_count[p] = 0;
      tlast_cycle[p] = 0;
      tready_low[p] = 0;
      heads[p] = 0;
      received[p] = 0;
      received_error[p] = 0;
      m_q[p] = 0;
      /*verilator unroll_disable*/
      for (int f = 0; f < MAX_FRAMES; f++) begin
        f_stated[p][f] = 0;
        f_beats[p][f] = 1;
        f_gap[p][f] = 0;
        f_tagged[p][f] = 0;
        f_pcp[p][f] = 0;
        f_outcome[p][f] = NEVER;
        f_class[p][f] = 0;
        f_length[p][f] = 0;
        f_error[p][f] = 0;
        f_state[p][f] = F_WAITING;
        f_done[p][f] = 0;
        f_stall_mask[p][f] = '0;
        f_stall_hold[p][f] = 0;
      end
    end
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", stimulus_seed)) stimulus_seed = stimulus_seed * 32'h9E3779B1 + 1;

    // release both resets
    repeat (16) @(negedge clk_core);
    checks_on = 1;
    release_core_reset();
    repeat (3) @(negedge mgmt_clk);
    release_mgmt_reset();
    cfg_ready_duty = 100;
    mgmt_flush();
    $display("[%0d] run %s", cycle, test_name);

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "admission": run_admission();
      "admission_spacing": begin
        run_admission();
        run_spacing();
      end
      "xoff": run_xoff();
      "xoff_reset": run_xoff_reset();
      "config": run_config();
      "frames": run_frames();
      "stalls": run_stalls();
      "backlog": run_backlog();
      "phase": run_phase();
      "phase_reserve": begin
        run_phase();
        run_reserve_raise();
      end
      "rate": run_rate();
      "sched": run_sched();
      "candidates": run_candidates();
      "spacing": run_spacing();
      "reserve_raise": run_reserve_raise();
      "refill": run_refill();
      "cfg_cut": run_cfg_cut();
      "cfg_cross": run_cfg_cross();
      "uplink_cut": run_uplink_cut();
      "stall_sweep": run_stall_sweep();
      "ready_random": run_ready_random();
      "uplink": run_uplink();
      "full_buffer": run_full_buffer();
      "directed": run_directed();
      default: error($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
