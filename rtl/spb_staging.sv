// Staging FIFO of one port

module spb_staging #(
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,

  input  logic         in_valid,
  input  logic         in_last,
  input  logic [31:0]  in_data,
  input  logic [13:0]  in_user,
  output logic         ready,

  input  logic         adm_valid,
  input  logic         adm_accept,

  input  logic         map_we,
  input  logic         default_we,
  input  logic [23:0]  cfg_data,

  output logic         hd_valid,
  output logic         hd_bad,
  output logic [2:0]   hd_class,
  output logic [5:0]   hd_cells,

  input  logic         send_decide,
  input  logic         send_load,
  output logic         head_ready,
  output logic [511:0] head_cell,
  output logic [2:0]   head_class,
  output logic         head_first,
  output logic         head_last,
  output logic [11:0]  head_len,
  output logic         head_err,
  output logic [5:0]   head_unused
);

  import spb_pkg::*;

  localparam int SLOTS = DEPTH / 16;
  localparam int SLOT_BITS = (SLOTS > 2) ? 2 : 1;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    next_slot = (slot == LAST_SLOT) ? '0 : slot + 1'b1;
  endfunction

  // frame state, updated as beats pass the pin
  logic                 skip;
  logic                 in_frame;
  logic                 discard;
  logic [8:0]           beat_count;
  logic [SLOT_BITS-1:0] wr_slot;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] rd_slot;
  logic [SLOTS-1:0]     occupied;
  logic [SLOTS-1:0]     complete;
  logic [SLOTS-1:0]     admitted;
  logic                 req_pending;
  logic                 frame_admitted;
  logic [13:0]          stated_len;
  logic                 len_good;
  logic [8:0]           cut_beat;

  logic                 skip_n;
  logic                 in_frame_n;
  logic                 discard_n;
  logic [8:0]           beat_count_n;
  logic [SLOT_BITS-1:0] wr_slot_n;
  logic [SLOT_BITS-1:0] first_slot_n;
  logic [SLOT_BITS-1:0] rd_slot_n;
  logic [SLOTS-1:0]     occupied_n;
  logic [SLOTS-1:0]     complete_n;
  logic [SLOTS-1:0]     admitted_n;
  logic [SLOTS-1:0]     free_n;
  logic                 req_pending_n;
  logic                 frame_admitted_n;
  logic                 ready_n;
  logic                 head_ready_n;

  logic                 accept;
  logic                 admit_now;
  logic                 drop_now;
  logic                 store;
  logic                 frame_head;
  logic [8:0]           index;
  logic                 cut;
  logic                 request;
  logic                 slot_end;

  // beat pipeline, one cycle behind the pin
  logic                 d_store;
  logic [SLOT_BITS-1:0] d_slot;
  logic [3:0]           d_position;
  logic [31:0]          d_data;
  logic                 d_head;
  logic [8:0]           d_index;
  logic                 d_tlast;
  logic                 d_cut;
  logic                 d_slot_end;
  logic                 d_request;

  // slot storage and cell descriptors
  logic [31:0]          beat_mem [SLOTS*16];
  logic [2:0]           meta_class [SLOTS];
  logic [SLOTS-1:0]     meta_first;
  logic [SLOTS-1:0]     meta_last;
  logic [SLOTS-1:0]     meta_err;
  logic [11:0]          meta_len [SLOTS];
  logic [5:0]           meta_unused [SLOTS];

  // frame class and length checks
  logic [2:0]           default_class;
  logic [2:0]           beat_class;
  logic [2:0]           frame_class;
  logic [2:0]           class_now;
  logic                 len_bad;
  logic [8:0]           last_beat;
  logic [5:0]           stated_cells;
  logic [9:0]           beats_seen;
  logic [11:0]          real_bytes;
  logic                 early;
  logic                 frame_last;
  logic [5:0]           cells_seen;

  assign accept = in_valid & ready;
  assign admit_now = adm_valid & adm_accept;
  assign drop_now = adm_valid & !adm_accept;

  // next state of the frame and the slot ring
  always_comb begin
    skip_n = skip;
    in_frame_n = in_frame;
    discard_n = discard;
    beat_count_n = beat_count;
    wr_slot_n = wr_slot;
    first_slot_n = first_slot;
    rd_slot_n = rd_slot;
    occupied_n = occupied;
    complete_n = complete;
    admitted_n = admitted;
    req_pending_n = req_pending;
    frame_admitted_n = frame_admitted;
    store = 1'b0;
    frame_head = 1'b0;
    index = beat_count;
    cut = 1'b0;
    request = 1'b0;
    slot_end = 1'b0;

    // release the slot that goes to the send buffer
    if (send_load) begin
      occupied_n[rd_slot] = 1'b0;
      complete_n[rd_slot] = 1'b0;
      admitted_n[rd_slot] = 1'b0;
      rd_slot_n = next_slot(rd_slot);
    end

    // take the admission answer
    if (adm_valid) begin
      req_pending_n = 1'b0;
    end
    if (admit_now) begin
      frame_admitted_n = 1'b1;
    end

    // The unanswered frame always owns the newest slots, so a drop frees exactly the slots not yet
    // admitted and rewinds the write slot to where that frame began.
    if (drop_now) begin
      for (int i = 0; i < SLOTS; i++) begin
        if (!admitted[i]) begin
          occupied_n[i] = 1'b0;
          complete_n[i] = 1'b0;
        end
      end
      wr_slot_n = first_slot;
      if (in_frame) begin
        discard_n = 1'b1;
      end
    end

    // handle the beat accepted at the pin
    if (accept) begin
      if (skip) begin
        if (in_last) begin
          skip_n = 1'b0;
        end
      end else if (in_frame && (discard || drop_now)) begin
        if (in_last) begin
          in_frame_n = 1'b0;
          discard_n = 1'b0;
        end
      end else begin
        store = 1'b1;
        frame_head = !in_frame;
        index = frame_head ? 9'd0 : beat_count;
        cut = len_good && (index >= 9'd15) && (index == cut_beat) && !in_last;
        request = (index == 9'd3) || (in_last && (index < 9'd3));
        slot_end = in_last || (index[3:0] == 4'd15) || cut;
        beat_count_n = index + 9'd1;
        in_frame_n = !in_last;
        if (frame_head) begin
          first_slot_n = wr_slot;
          frame_admitted_n = 1'b0;
        end
        if (index[3:0] == 4'd0) begin
          occupied_n[wr_slot] = 1'b1;
          admitted_n[wr_slot] = !frame_head && (frame_admitted || admit_now);
        end
        if (request) begin
          req_pending_n = 1'b1;
        end
        if (cut) begin
          discard_n = 1'b1;
        end
        if (slot_end) begin
          complete_n[wr_slot] = 1'b1;
          wr_slot_n = next_slot(wr_slot);
        end
      end
    end

    // mark every held slot admitted
    if (admit_now) begin
      admitted_n = admitted_n | occupied_n;
    end

    // A slot chosen for the next frame is emptied at the end of the following cycle, before a beat
    // accepted now can reach its storage, so it already counts as free.
    for (int i = 0; i < SLOTS; i++) begin
      free_n[i] = !occupied_n[i] || (send_decide && (rd_slot_n == SLOT_BITS'(i)));
    end

    // room for the next beat
    if (skip_n) begin
      ready_n = 1'b1;
    end else if (in_frame_n && discard_n) begin
      ready_n = 1'b1;
    end else if (in_frame_n) begin
      ready_n = (beat_count_n[3:0] != 4'd0) || free_n[wr_slot_n];
    end else begin
      ready_n = !req_pending_n && free_n[wr_slot_n];
    end

    head_ready_n = occupied_n[rd_slot_n] && complete_n[rd_slot_n] && admitted_n[rd_slot_n];
  end

  // update the frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b1;
      in_frame <= 1'b0;
      discard <= 1'b0;
      beat_count <= 9'd0;
      wr_slot <= '0;
      first_slot <= '0;
      rd_slot <= '0;
      occupied <= '0;
      complete <= '0;
      admitted <= '0;
      req_pending <= 1'b0;
      frame_admitted <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      skip <= skip_n;
      in_frame <= in_frame_n;
      discard <= discard_n;
      beat_count <= beat_count_n;
      wr_slot <= wr_slot_n;
      first_slot <= first_slot_n;
      rd_slot <= rd_slot_n;
      occupied <= occupied_n;
      complete <= complete_n;
      admitted <= admitted_n;
      req_pending <= req_pending_n;
      frame_admitted <= frame_admitted_n;
      head_ready <= head_ready_n;
    end
  end

  // The pin reset clears ready at once, a cycle before the registered reset reaches the rest, so
  // the port never accepts a beat while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      ready <= 1'b0;
    end else if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ready_n;
    end
  end

  // capture the stated length at the head
  always_ff @(posedge clk) begin
    if (store && frame_head) begin
      stated_len <= in_user;
    end
  end

  // register the beat for storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_store <= 1'b0;
      d_slot_end <= 1'b0;
      d_request <= 1'b0;
    end else begin
      d_store <= store;
      d_slot_end <= store && slot_end;
      d_request <= store && request;
    end
  end

  always_ff @(posedge clk) begin
    d_slot <= wr_slot;
    d_position <= index[3:0];
    d_data <= in_data;
    d_head <= frame_head;
    d_index <= index;
    d_tlast <= in_last;
    d_cut <= cut;
  end

  // write the beat into its slot
  always_ff @(posedge clk) begin
    if (d_store) begin
      beat_mem[{d_slot, d_position}] <= d_data;
    end
  end

  // check the stated length
  assign len_bad = (stated_len < 14'(MIN_FRAME_BYTES)) || (stated_len > 14'(MAX_FRAME_BYTES));
  assign stated_cells = stated_len[11:6] + 6'(stated_len[5:0] != 6'd0);
  assign last_beat = stated_len[10:2] - 9'(stated_len[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    len_good <= !len_bad;
    cut_beat <= last_beat;
  end

  // look up the class
  spb_class_map u_class_map (
    .clk           (clk),
    .rst_n         (rst_n),
    .map_we        (map_we),
    .default_we    (default_we),
    .cfg_data      (cfg_data),
    .ether_type    (d_data[15:0]),
    .pcp           (d_data[23:21]),
    .default_class (default_class),
    .beat_class    (beat_class)
  );

  always_comb begin
    if (d_index == 9'd3) begin
      class_now = beat_class;
    end else if (d_head) begin
      class_now = default_class;
    end else begin
      class_now = frame_class;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_class <= 3'd0;
    end else if (d_store && (d_head || (d_index == 9'd3))) begin
      frame_class <= class_now;
    end
  end

  // send the head request, quiet from the first cycle of a reset
  always_ff @(posedge clk) begin
    if (!pin_rst_n || !rst_n) begin
      hd_valid <= 1'b0;
      hd_bad <= 1'b0;
      hd_class <= 3'd0;
      hd_cells <= 6'd0;
    end else begin
      hd_valid <= d_request;
      hd_bad <= d_request && len_bad;
      hd_class <= d_request ? class_now : 3'd0;
      hd_cells <= (d_request && !len_bad) ? stated_cells : 6'd0;
    end
  end

  // describe the finished cell
  assign beats_seen = {1'b0, d_index} + 10'd1;
  assign real_bytes = {beats_seen, 2'b00};
  assign early = d_tlast && ({2'b00, real_bytes} < stated_len);
  assign frame_last = d_tlast || d_cut;
  assign cells_seen = {1'b0, d_index[8:4]} + 6'd1;

  always_ff @(posedge clk) begin
    if (d_slot_end) begin
      meta_class[d_slot] <= class_now;
      meta_first[d_slot] <= (d_index[8:4] == 5'd0);
      meta_last[d_slot] <= frame_last;
      meta_err[d_slot] <= d_cut || early;
      meta_len[d_slot] <= !frame_last ? 12'd0 : (early ? real_bytes : stated_len[11:0]);
      meta_unused[d_slot] <= frame_last ? (stated_cells - cells_seen) : 6'd0;
    end
  end

  // present the oldest slot
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      head_cell[32*b +: 32] = beat_mem[{rd_slot, 4'(b)}];
    end
  end

  assign head_class = meta_class[rd_slot];
  assign head_first = meta_first[rd_slot];
  assign head_last = meta_last[rd_slot];
  assign head_len = meta_len[rd_slot];
  assign head_err = meta_err[rd_slot];
  assign head_unused = meta_unused[rd_slot];

  // An answer only ever follows a request of this port.
  // Hold the checks off until the reset has been seen for four cycles in a
  // row. Gate-level runs start every register at a random value, and the
  // reset pipeline can read released for its first few cycles.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles == 3'd4) begin
      checks_on <= 1'b1;
    end
  end

  assert_answer_requested : assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) adm_valid |-> req_pending);

endmodule
