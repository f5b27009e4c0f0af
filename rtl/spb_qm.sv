// Queue manager

module spb_qm
  import spb_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  output logic [NUM_SLICES-1:0]           xf_sync,

  input  logic [NUM_SLICES-1:0]           cd_valid,
  input  logic [NUM_SLICES-1:0]           cd_port,
  input  logic [3*NUM_SLICES-1:0]         cd_class,
  input  logic [NUM_SLICES-1:0]           cd_first,
  input  logic [NUM_SLICES-1:0]           cd_last,
  input  logic [12*NUM_SLICES-1:0]        cd_len,
  input  logic [NUM_SLICES-1:0]           cd_err,
  input  logic [6*NUM_SLICES-1:0]         cd_unused,

  output logic [NUM_SLICES-1:0]           wr_valid,
  output logic [ADDR_BITS*NUM_SLICES-1:0] wr_addr,
  output logic [3*NUM_SLICES-1:0]         wr_src,

  output logic [NUM_SLICES-1:0]           rd_valid,
  output logic [ADDR_BITS*NUM_SLICES-1:0] rd_addr,
  input  logic [WORD_BITS*NUM_SLICES-1:0] rd_data,

  output logic [NUM_SLICES-1:0]           lk_valid,
  output logic [NUM_SLICES-1:0]           lk_we,
  output logic [ROW_BITS*NUM_SLICES-1:0]  lk_row,
  output logic [LINK_BITS*NUM_SLICES-1:0] lk_wdata,
  input  logic [LINK_BITS*NUM_SLICES-1:0] lk_rdata,

  input  logic [NUM_CLASSES-1:0]          sched_strict,
  input  logic [8*NUM_CLASSES-1:0]        sched_weight,

  output logic                            rel_valid,
  output logic [3:0]                      rel_port,
  output logic [2:0]                      rel_class,
  output logic [COUNT_BITS-1:0]           free_cells,

  output logic [CELL_BITS-1:0]            up_tdata,
  output logic [CELL_BITS/8-1:0]          up_tkeep,
  output logic                            up_tvalid,
  output logic                            up_tlast,
  output logic [UP_USER_BITS-1:0]         up_tuser,
  input  logic                            up_tready
);

  // Link word: [10:0] cell four places later, [11] its first-of-frame
  // flag, and on a first cell [23:12] frame length, [27:24] source port,
  // [28] error flag. Bits [31:29] are zero.
  localparam int WORD_BITS_USED = 29;

  // Four cells are in flight between issue and the lane, and one waits
  // to leave, so six entries keep a steady up_tready busy.
  localparam int LANE_DEPTH = 6;

  localparam int STORE_COLUMNS = 6;
  localparam int STORE_ROWS = 12;

  // transpose frame phase
  logic [2:0] phase;
  logic       sync_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      sync_pulse <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      sync_pulse <= phase == 3'd5;
    end
  end

  assign xf_sync = {NUM_SLICES{sync_pulse}};

  // Descriptors arrive together at phase 0 and are written one slice a
  // cycle from phase 1, so all but slice 0 are held for a second frame.
  logic        frame_valid [NUM_SLICES];
  logic        frame_port [NUM_SLICES];
  logic [2:0]  frame_class [NUM_SLICES];
  logic        frame_first [NUM_SLICES];
  logic        frame_last [NUM_SLICES];
  logic [11:0] frame_len [NUM_SLICES];
  logic        frame_err [NUM_SLICES];

  logic        held_valid [1:NUM_SLICES-1];
  logic        held_port [1:NUM_SLICES-1];
  logic [2:0]  held_class [1:NUM_SLICES-1];
  logic        held_first [1:NUM_SLICES-1];
  logic        held_last [1:NUM_SLICES-1];
  logic [11:0] held_len [1:NUM_SLICES-1];
  logic        held_err [1:NUM_SLICES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        frame_valid[s] <= 1'b0;
      end
      for (int s = 1; s < NUM_SLICES; s++) begin
        held_valid[s] <= 1'b0;
      end
    end else if (phase == 3'd0) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        frame_valid[s] <= cd_valid[s];
      end
      for (int s = 1; s < NUM_SLICES; s++) begin
        held_valid[s] <= frame_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd0) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        frame_port[s] <= cd_port[s];
        frame_class[s] <= cd_class[3*s +: 3];
        frame_first[s] <= cd_first[s];
        frame_last[s] <= cd_last[s];
        frame_len[s] <= cd_len[12*s +: 12];
        frame_err[s] <= cd_err[s];
      end
      for (int s = 1; s < NUM_SLICES; s++) begin
        held_port[s] <= frame_port[s];
        held_class[s] <= frame_class[s];
        held_first[s] <= frame_first[s];
        held_last[s] <= frame_last[s];
        held_len[s] <= frame_len[s];
        held_err[s] <= frame_err[s];
      end
    end
  end

  // select the descriptor written next cycle
  logic        waiting_valid [NUM_SLICES];
  logic        waiting_port [NUM_SLICES];
  logic [2:0]  waiting_class [NUM_SLICES];
  logic        waiting_first [NUM_SLICES];
  logic        waiting_last [NUM_SLICES];
  logic [11:0] waiting_len [NUM_SLICES];
  logic        waiting_err [NUM_SLICES];

  always_comb begin
    waiting_valid[0] = frame_valid[0];
    waiting_port[0] = frame_port[0];
    waiting_class[0] = frame_class[0];
    waiting_first[0] = frame_first[0];
    waiting_last[0] = frame_last[0];
    waiting_len[0] = frame_len[0];
    waiting_err[0] = frame_err[0];
    for (int s = 1; s < NUM_SLICES; s++) begin
      waiting_valid[s] = held_valid[s];
      waiting_port[s] = held_port[s];
      waiting_class[s] = held_class[s];
      waiting_first[s] = held_first[s];
      waiting_last[s] = held_last[s];
      waiting_len[s] = held_len[s];
      waiting_err[s] = held_err[s];
    end
  end

  logic        desc_valid;
  logic [2:0]  desc_slice;
  logic        desc_port;
  logic [2:0]  desc_class;
  logic        desc_first;
  logic        desc_last;
  logic [11:0] desc_len;
  logic        desc_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= waiting_valid[phase];
    end
  end

  always_ff @(posedge clk) begin
    desc_slice <= phase;
    desc_port <= waiting_port[phase];
    desc_class <= waiting_class[phase];
    desc_first <= waiting_first[phase];
    desc_last <= waiting_last[phase];
    desc_len <= waiting_len[phase];
    desc_err <= waiting_err[phase];
  end

  // Retime the scheduler settings, which come from the configuration
  // registers at the far end of the spine.
  logic [NUM_CLASSES-1:0]   strict_q;
  logic [8*NUM_CLASSES-1:0] weight_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strict_q <= '0;
      weight_q <= '0;
    end else begin
      strict_q <= sched_strict;
      weight_q <= sched_weight;
    end
  end

  // dequeue
  logic                      lane_room;
  logic                      read_kill;
  logic                      read_want;
  logic [2:0]                read_class;
  logic                      read_first;
  logic                      issue;
  logic [ADDR_BITS-1:0]      read_addr;
  logic                      read_link;
  logic                      cell_last;
  logic [11:0]               cell_len;
  logic [3:0]                cell_port;
  logic                      cell_err;
  logic [WORD_BITS_USED-1:0] cand_word;
  logic [1:0]                cand_chain;
  logic                      cand_tag;
  logic [NUM_CLASSES-1:0]    frames_one;
  logic [NUM_CLASSES-1:0]    frames_two;
  logic [NUM_CLASSES-1:0]    frames_arriving;

  spb_dequeue #(
    .WORD_BITS_USED (WORD_BITS_USED)
  ) u_dequeue (
    .clk             (clk),
    .rst_n           (rst_n),
    .strict          (strict_q),
    .weight          (weight_q),
    .frames_one      (frames_one),
    .frames_two      (frames_two),
    .frames_arriving (frames_arriving),
    .cand_word       (cand_word),
    .cand_tag        (cand_tag),
    .lane_room       (lane_room),
    .read_kill       (read_kill),
    .read_want       (read_want),
    .read_class      (read_class),
    .read_first      (read_first),
    .issue           (issue),
    .read_addr       (read_addr),
    .read_link       (read_link),
    .cell_last       (cell_last),
    .cell_len        (cell_len),
    .cell_port       (cell_port),
    .cell_err        (cell_err)
  );

  // free pool and write commands
  logic                 read_clash;
  logic [2:0]           write_bank;
  logic [ADDR_BITS-1:0] alloc_addr;
  logic                 look_valid;
  logic [ADDR_BITS-1:0] look_addr;

  spb_free_pool u_free_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_due     (desc_valid),
    .read_want     (read_want),
    .read_clash    (read_clash),
    .write_bank    (write_bank),
    .read_kill     (read_kill),
    .alloc_addr    (alloc_addr),
    .release_valid (look_valid),
    .release_addr  (look_addr),
    .free_cells    (free_cells)
  );

  logic                 write_valid_q;
  logic [ADDR_BITS-1:0] write_addr_q;
  logic [2:0]           write_src_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_addr_q <= '0;
      write_src_q <= '0;
    end else begin
      write_valid_q <= desc_valid;
      write_addr_q <= alloc_addr;
      write_src_q <= desc_slice;
    end
  end

  // The port chains take the cell in its write command cycle, so the late
  // bank choice ends at the command register.
  logic        write_port_q;
  logic [2:0]  write_class_q;
  logic        write_first_q;
  logic        write_last_q;
  logic [11:0] write_len_q;
  logic        write_err_q;

  always_ff @(posedge clk) begin
    write_port_q <= desc_port;
    write_class_q <= desc_class;
    write_first_q <= desc_first;
    write_last_q <= desc_last;
    write_len_q <= desc_len;
    write_err_q <= desc_err;
  end

  assign wr_valid = {NUM_SLICES{write_valid_q}};
  assign wr_addr = {NUM_SLICES{write_addr_q}};
  assign wr_src = {NUM_SLICES{write_src_q}};

  // port chains
  logic                   event_valid;
  logic                   event_last;
  logic [3:0]             event_port;
  logic [2:0]             event_class;
  logic [11:0]            event_len;
  logic                   event_err;
  logic [5:0]             event_cells;
  logic                   event_link_valid;
  logic [ADDR_BITS-1:0]   event_link_prev;
  logic [ADDR_BITS-1:0]   event_addr;
  logic [4*ADDR_BITS-1:0] event_head;
  logic [4*ADDR_BITS-1:0] event_tail;

  spb_port_chains u_port_chains (
    .clk              (clk),
    .rst_n            (rst_n),
    .cell_valid       (write_valid_q),
    .cell_port        ({write_src_q, write_port_q}),
    .cell_class       (write_class_q),
    .cell_first       (write_first_q),
    .cell_last        (write_last_q),
    .cell_len         (write_len_q),
    .cell_err         (write_err_q),
    .cell_addr        (write_addr_q),
    .event_valid      (event_valid),
    .event_last       (event_last),
    .event_port       (event_port),
    .event_class      (event_class),
    .event_len        (event_len),
    .event_err        (event_err),
    .event_cells      (event_cells),
    .event_link_valid (event_link_valid),
    .event_link_prev  (event_link_prev),
    .event_addr       (event_addr),
    .event_head       (event_head),
    .event_tail       (event_tail)
  );

  // class queues
  logic [3:0]                  splice_store_valid;
  logic [4*ADDR_BITS-1:0]      splice_store_addr;
  logic [4*WORD_BITS_USED-1:0] splice_store_word;
  logic [3:0]                  splice_store_taken;
  logic [3:0]                  store_cancel;
  logic                        return_valid;
  logic [2:0]                  return_class;
  logic [1:0]                  return_chain;
  logic [WORD_BITS_USED-1:0]   return_word;

  spb_class_queues #(
    .WORD_BITS_USED (WORD_BITS_USED)
  ) u_class_queues (
    .clk             (clk),
    .rst_n           (rst_n),
    .splice_valid    (event_valid && event_last),
    .splice_class    (event_class),
    .splice_cells    (event_cells),
    .splice_port     (event_port),
    .splice_len      (event_len),
    .splice_err      (event_err),
    .splice_head     (event_head),
    .splice_tail     (event_tail),
    .store_valid     (splice_store_valid),
    .store_addr      (splice_store_addr),
    .store_word      (splice_store_word),
    .store_taken     (splice_store_taken),
    .clash_bank      (write_bank),
    .read_clash      (read_clash),
    .read_class      (read_class),
    .read_first      (read_first),
    .read_issue      (issue),
    .read_word       (cand_word),
    .read_chain      (cand_chain),
    .read_tag        (cand_tag),
    .frames_one      (frames_one),
    .frames_two      (frames_two),
    .frames_arriving (frames_arriving),
    .return_valid    (return_valid),
    .return_class    (return_class),
    .return_chain    (return_chain),
    .return_word     (return_word)
  );

  // pending link store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_cancel <= '0;
    end else begin
      store_cancel <= splice_store_taken;
    end
  end

  // the held word leaves the store only if the read did issue
  logic [3:0] store_drop;

  assign store_drop = look_valid ? store_cancel : 4'b0000;

  logic                        look_link;
  logic                        look_hit;
  logic [WORD_BITS_USED-1:0]   look_word;
  logic [1:0]                  drain_offer;
  logic [1:0]                  drain_taken;
  logic [5:0]                  drain_bank;
  logic [2*ROW_BITS-1:0]       drain_row;
  logic [2*WORD_BITS_USED-1:0] drain_word;

  spb_link_store #(
    .COLUMNS        (STORE_COLUMNS),
    .ROWS           (STORE_ROWS),
    .WORD_BITS_USED (WORD_BITS_USED)
  ) u_link_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .insert_valid ({event_valid && event_link_valid, splice_store_valid}),
    .insert_addr  ({event_link_prev, splice_store_addr}),
    .insert_word  ({WORD_BITS_USED'(event_addr), splice_store_word}),
    .cancel       (store_drop),
    .lookup_valid (look_link),
    .lookup_addr  (look_addr),
    .lookup_hit   (look_hit),
    .lookup_word  (look_word),
    .read_valid   (read_link),
    .read_bank    (read_addr[10:8]),
    .drain_offer  (drain_offer),
    .drain_taken  (drain_taken),
    .drain_bank   (drain_bank),
    .drain_row    (drain_row),
    .drain_word   (drain_word)
  );

  // read command
  logic                 read_valid_q;
  logic [ADDR_BITS-1:0] read_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_addr_q <= '0;
    end else begin
      read_valid_q <= issue;
      if (issue) begin
        read_addr_q <= read_addr;
      end
    end
  end

  assign rd_valid = {NUM_SLICES{read_valid_q}};
  assign rd_addr = {NUM_SLICES{read_addr_q}};

  // Link commands. A slice's link macro is read for the dequeue or, when
  // free, written from the store. The read wins, and the store keeps the
  // word it offered.
  logic [NUM_SLICES-1:0] link_read_hot;
  logic [NUM_SLICES-1:0] link_write_hot;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      link_read_hot[k] = read_link && read_addr[10:8] == 3'(k);
      link_write_hot[k] = drain_offer[k / 4] && drain_bank[3*(k / 4) +: 3] == 3'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
      lk_we <= '0;
      lk_row <= '0;
      lk_wdata <= '0;
    end else begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        lk_valid[k] <= link_read_hot[k] || link_write_hot[k];
        lk_we[k] <= !link_read_hot[k] && link_write_hot[k];
        if (link_read_hot[k]) begin
          lk_row[ROW_BITS*k +: ROW_BITS] <= read_addr[7:0];
        end else begin
          lk_row[ROW_BITS*k +: ROW_BITS] <= drain_row[ROW_BITS*(k / 4) +: ROW_BITS];
        end
        lk_wdata[LINK_BITS*k +: LINK_BITS] <= LINK_BITS'(drain_word[WORD_BITS_USED*(k / 4) +: WORD_BITS_USED]);
      end
    end
  end

  // Look up the store in the cycle after issue. A word still pending is
  // taken from the store and retired there, and the cell is freed.
  logic [3:0] look_port;
  logic [2:0] look_class;
  logic [1:0] look_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_link <= 1'b0;
    end else begin
      look_valid <= issue;
      look_link <= read_link;
    end
  end

  always_ff @(posedge clk) begin
    look_addr <= read_addr;
    look_port <= cell_port;
    look_class <= read_class;
    look_chain <= cand_chain;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_port <= '0;
      rel_class <= '0;
    end else begin
      rel_valid <= look_valid;
      if (look_valid) begin
        rel_port <= look_port;
        rel_class <= look_class;
      end
    end
  end

  // carry the link read to its return
  logic                      back_link [2:3];
  logic [2:0]                back_class [2:3];
  logic [1:0]                back_chain [2:3];
  logic [NUM_SLICES-1:0]     back_slice [2:3];
  logic                      back_hit [2:3];
  logic [WORD_BITS_USED-1:0] back_word [2:3];
  logic [WORD_BITS_USED-1:0] gathered;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_link[2] <= 1'b0;
      back_link[3] <= 1'b0;
    end else begin
      back_link[2] <= look_link;
      back_link[3] <= back_link[2];
    end
  end

  always_ff @(posedge clk) begin
    back_class[2] <= look_class;
    back_chain[2] <= look_chain;
    back_hit[2] <= look_hit;
    back_word[2] <= look_word;
    for (int k = 0; k < NUM_SLICES; k++) begin
      back_slice[2][k] <= look_link && !look_hit && look_addr[10:8] == 3'(k);
    end
    back_class[3] <= back_class[2];
    back_chain[3] <= back_chain[2];
    back_slice[3] <= back_slice[2];
    back_hit[3] <= back_hit[2];
    back_word[3] <= back_word[2];
  end

  // The return is written straight into the class's head register, which
  // is the spine register of the link loop.
  always_comb begin
    gathered = '0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (back_slice[3][k]) begin
        gathered = gathered | lk_rdata[LINK_BITS*k +: WORD_BITS_USED];
      end
    end
  end

  assign return_valid = back_link[3];
  assign return_class = back_class[3];
  assign return_chain = back_chain[3];
  assign return_word = back_hit[3] ? back_word[3] : gathered;

  // carry cell data to the lanes
  logic                    meta_valid [1:4];
  logic [UP_USER_BITS-1:0] meta_user [1:4];
  logic                    meta_last [1:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        meta_valid[s] <= 1'b0;
      end
    end else begin
      meta_valid[1] <= issue;
      for (int s = 2; s <= 4; s++) begin
        meta_valid[s] <= meta_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_user[1] <= {cell_err, read_class, cell_port, 2'b00, cell_len};
    meta_last[1] <= cell_last;
    for (int s = 2; s <= 4; s++) begin
      meta_user[s] <= meta_user[s-1];
      meta_last[s] <= meta_last[s-1];
    end
  end

  // uplink lanes
  logic [2:0]                   meta_count;
  logic                         meta_out_valid;
  logic [UP_USER_BITS:0]        meta_out;
  logic [NUM_SLICES-1:0]        lane_valid;
  logic [WORD_BITS+7:0]         lane_out [NUM_SLICES];
  logic [7:0]                   lane_keep [NUM_SLICES];
  logic [2:0]                   lane_count [NUM_SLICES];
  logic [5:0]                   tail_bytes;

  assign lane_room = 3'(meta_count + 3'(meta_valid[1]) + 3'(meta_valid[2]) + 3'(meta_valid[3]) + 3'(meta_valid[4])) < 3'(LANE_DEPTH);

  // Send a marker beat first after every reset (no bytes kept, tlast and the error flag set), so that the
  // receiver can close a frame that the reset cut. No read can have issued in the first cycle after reset.
  logic                  marker_due;
  logic                  lane_push;
  logic [UP_USER_BITS:0] lane_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_due <= 1'b1;
    end else begin
      marker_due <= 1'b0;
    end
  end

  assign lane_push = meta_valid[4] | marker_due;
  assign lane_meta = marker_due ? {1'b1, 1'b1, (UP_USER_BITS-1)'(0)} : {meta_last[4], meta_user[4]};

  spb_uplink_lane #(
    .WIDTH          (UP_USER_BITS + 1),
    .DEPTH          (LANE_DEPTH),
    .CLEAR_BITS     (UP_USER_BITS + 1),
    .REGISTER_HEADS (1'b1)
  ) u_lane_user (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (lane_push),
    .push_data (lane_meta),
    .up_tready (up_tready),
    .out_valid (meta_out_valid),
    .out_data  (meta_out),
    .count     (meta_count)
  );

  assign up_tvalid = meta_out_valid;
  assign up_tlast = meta_out[UP_USER_BITS];
  assign up_tuser = meta_out[UP_USER_BITS-1:0];

  // keep the bytes of the last cell below the frame length
  assign tail_bytes = meta_user[4][5:0];

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int j = 0; j < 8; j++) begin
        lane_keep[k][j] = !marker_due && (!meta_last[4] || tail_bytes == '0 || 6'(8*k + j) < tail_bytes);
      end
    end
  end

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_lane
    spb_uplink_lane #(
      .WIDTH      (WORD_BITS + 8),
      .DEPTH      (LANE_DEPTH),
      .CLEAR_BITS (8)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (lane_push),
      .push_data ({lane_keep[k], rd_data[WORD_BITS*k +: WORD_BITS]}),
      .up_tready (up_tready),
      .out_valid (lane_valid[k]),
      .out_data  (lane_out[k]),
      .count     (lane_count[k])
    );

    assign up_tdata[WORD_BITS*k +: WORD_BITS] = lane_out[k][WORD_BITS-1:0];
    assign up_tkeep[8*k +: 8] = lane_out[k][WORD_BITS +: 8];
  end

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

  // checks
  marker_alone: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    marker_due |-> !meta_valid[4]);

  property write_and_read_banks_differ;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (read_valid_q && write_valid_q) |-> read_addr_q[10:8] != write_addr_q[10:8];
  endproperty
  assert property (write_and_read_banks_differ);

  logic [NUM_SLICES-1:0] link_retired_hot;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      link_retired_hot[k] = drain_taken[k / 4] && drain_bank[3*(k / 4) +: 3] == 3'(k);
    end
  end

  property link_macro_read_or_written;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) (link_read_hot & link_retired_hot) == '0;
  endproperty
  assert property (link_macro_read_or_written);

  logic [NUM_SLICES-1:0] unused_misplaced;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      unused_misplaced[s] = cd_valid[s] && !cd_last[s] && cd_unused[6*s +: 6] != '0;
    end
  end

  logic [NUM_SLICES-1:0] lane_apart;

  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      lane_apart[k] = lane_count[k] != meta_count || lane_valid[k] != meta_out_valid;
    end
  end

  property lanes_in_step;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) lane_apart == '0;
  endproperty
  assert property (lanes_in_step);

  property unused_cells_on_last_only;
    @(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) unused_misplaced == '0;
  endproperty
  assert property (unused_cells_on_last_only);

endmodule
