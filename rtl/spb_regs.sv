// Configuration and status registers

module spb_regs
  import spb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          acc_valid,
  input  logic          acc_write,
  input  logic [15:0]   acc_addr,
  input  logic [23:0]   acc_wdata,
  output logic          acc_done,
  output logic          acc_refused,
  output logic [31:0]   acc_rdata,

  output logic [7:0]    cb_valid,
  output logic [1:0]    cb_addr,
  output logic [23:0]   cb_data,

  output logic [191:0]  reserve,
  output logic [47:0]   port_exp,
  output logic [191:0]  pause,
  output logic [191:0]  resume,
  output logic [23:0]   class_exp,
  output logic [7:0]    sched_strict,
  output logic [63:0]   sched_weight,
  output logic          reserve_check_valid,
  output logic [3:0]    reserve_check_port,
  output logic [11:0]   reserve_check_value,
  input  logic          reserve_check_done,
  input  logic          reserve_ok,

  input  logic [11:0]   free_cells,
  input  logic [11:0]   uncommitted,
  input  logic [11:0]   shared_pool,
  input  logic [191:0]  committed_port,
  input  logic [95:0]   committed_class,
  input  logic [511:0]  admitted_cnt,
  input  logic [511:0]  dropped_cnt,
  input  logic [511:0]  errored_cnt
);

  localparam logic [1:0] REGION_NONE = 2'd0;
  localparam logic [1:0] REGION_GLOBAL = 2'd1;
  localparam logic [1:0] REGION_PORT = 2'd2;
  localparam logic [1:0] REGION_CLASS = 2'd3;

  localparam logic [3:0] FIELD_RESERVE = 4'd0;
  localparam logic [3:0] FIELD_PORT_EXP = 4'd1;
  localparam logic [3:0] FIELD_PAUSE = 4'd2;
  localparam logic [3:0] FIELD_RESUME = 4'd3;
  localparam logic [3:0] FIELD_DEFAULT_CLASS = 4'd4;
  localparam logic [3:0] FIELD_CLASS_MAP = 4'd5;
  localparam logic [3:0] FIELD_COMMITTED = 4'd6;
  localparam logic [3:0] FIELD_ADMITTED = 4'd8;
  localparam logic [3:0] FIELD_DROPPED = 4'd9;
  localparam logic [3:0] FIELD_ERRORED = 4'd10;
  localparam logic [3:0] FIELD_CLASS_EXP = 4'd0;
  localparam logic [3:0] FIELD_SCHED = 4'd1;
  localparam logic [3:0] FIELD_QUEUED = 4'd2;

  // register storage
  logic [11:0] reserve_reg [NUM_PORTS];
  logic [2:0]  port_exp_reg [NUM_PORTS];
  logic [11:0] pause_reg [NUM_PORTS];
  logic [11:0] resume_reg [NUM_PORTS];
  logic [2:0]  default_class_reg [NUM_PORTS];
  logic [23:0] class_map_reg [NUM_PORTS];
  logic [2:0]  class_exp_reg [NUM_CLASSES];
  logic        strict_reg [NUM_CLASSES];
  logic [7:0]  weight_reg [NUM_CLASSES];

  // access pipeline
  logic        s1_valid;
  logic        s1_write;
  logic [15:0] s1_addr;
  logic [23:0] s1_wdata;
  logic [1:0]  s1_region;
  logic [3:0]  s1_port;
  logic [2:0]  s1_class;

  logic        s2_valid;
  logic        s2_write;
  logic [1:0]  s2_region;
  logic [3:0]  s2_port;
  logic [2:0]  s2_class;
  logic [3:0]  s2_field;
  logic [23:0] s2_wdata;
  logic [31:0] s2_global;
  logic [11:0] s2_reserve;
  logic [2:0]  s2_port_exp;
  logic [11:0] s2_pause;
  logic [11:0] s2_resume;
  logic [2:0]  s2_default_class;
  logic [23:0] s2_class_map;
  logic [11:0] s2_committed;
  logic [31:0] s2_admitted;
  logic [31:0] s2_dropped;
  logic [31:0] s2_errored;
  logic [2:0]  s2_class_exp;
  logic        s2_strict;
  logic [7:0]  s2_weight;
  logic [11:0] s2_queued;

  logic        s3_valid;
  logic        s3_write;
  logic [1:0]  s3_region;
  logic [3:0]  s3_port;
  logic [2:0]  s3_class;
  logic [3:0]  s3_field;
  logic [23:0] s3_wdata;
  logic [31:0] s3_rdata;
  logic        s3_reserve_write;

  logic        check_wait;

  logic [31:0] read_word;
  logic        reserve_write;
  logic        write_enable;
  logic        port_write;
  logic        class_write;

  // drive settings to admission and scheduler
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      reserve[12*p +: 12] = reserve_reg[p];
      port_exp[3*p +: 3] = port_exp_reg[p];
      pause[12*p +: 12] = pause_reg[p];
      resume[12*p +: 12] = resume_reg[p];
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      class_exp[3*c +: 3] = class_exp_reg[c];
      sched_strict[c] = strict_reg[c];
      sched_weight[8*c +: 8] = weight_reg[c];
    end
  end

  // decode address
  always_comb begin
    s1_region = REGION_NONE;
    if (s1_addr[15:2] == 14'h0) begin
      s1_region = REGION_GLOBAL;
    end else if (s1_addr[15:8] == 8'h01) begin
      s1_region = REGION_PORT;
    end else if (s1_addr[15:7] == 9'h004) begin
      s1_region = REGION_CLASS;
    end
  end

  assign s1_port = s1_addr[7:4];
  assign s1_class = s1_addr[6:4];

  // take the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      s1_write <= acc_write;
      s1_addr <= acc_addr;
      s1_wdata <= acc_wdata;
    end
  end

  // select the addressed port and class
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_write <= s1_write;
      s2_region <= s1_region;
      s2_port <= s1_port;
      s2_class <= s1_class;
      s2_field <= s1_addr[3:0];
      s2_wdata <= s1_wdata;
      case (s1_addr[1:0])
        2'd0: s2_global <= ID_VALUE;
        2'd1: s2_global <= {20'h0, free_cells};
        2'd2: s2_global <= {20'h0, uncommitted};
        default: s2_global <= {20'h0, shared_pool};
      endcase
      s2_reserve <= reserve_reg[s1_port];
      s2_port_exp <= port_exp_reg[s1_port];
      s2_pause <= pause_reg[s1_port];
      s2_resume <= resume_reg[s1_port];
      s2_default_class <= default_class_reg[s1_port];
      s2_class_map <= class_map_reg[s1_port];
      s2_committed <= committed_port[12*s1_port +: 12];
      s2_admitted <= admitted_cnt[32*s1_port +: 32];
      s2_dropped <= dropped_cnt[32*s1_port +: 32];
      s2_errored <= errored_cnt[32*s1_port +: 32];
      s2_class_exp <= class_exp_reg[s1_class];
      s2_strict <= strict_reg[s1_class];
      s2_weight <= weight_reg[s1_class];
      s2_queued <= committed_class[12*s1_class +: 12];
    end
  end

  // pick the read word
  always_comb begin
    read_word = 32'h0;
    if (s2_region == REGION_GLOBAL) begin
      read_word = s2_global;
    end else if (s2_region == REGION_PORT) begin
      case (s2_field)
        FIELD_RESERVE: read_word = {20'h0, s2_reserve};
        FIELD_PORT_EXP: read_word = {29'h0, s2_port_exp};
        FIELD_PAUSE: read_word = {20'h0, s2_pause};
        FIELD_RESUME: read_word = {20'h0, s2_resume};
        FIELD_DEFAULT_CLASS: read_word = {29'h0, s2_default_class};
        FIELD_CLASS_MAP: read_word = {8'h0, s2_class_map};
        FIELD_COMMITTED: read_word = {20'h0, s2_committed};
        FIELD_ADMITTED: read_word = s2_admitted;
        FIELD_DROPPED: read_word = s2_dropped;
        FIELD_ERRORED: read_word = s2_errored;
        default: read_word = 32'h0;
      endcase
    end else if (s2_region == REGION_CLASS) begin
      case (s2_field)
        FIELD_CLASS_EXP: read_word = {29'h0, s2_class_exp};
        FIELD_SCHED: read_word = {23'h0, s2_strict, s2_weight};
        FIELD_QUEUED: read_word = {20'h0, s2_queued};
        default: read_word = 32'h0;
      endcase
    end
  end

  // register the read word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_write <= s2_write;
      s3_region <= s2_region;
      s3_port <= s2_port;
      s3_class <= s2_class;
      s3_field <= s2_field;
      s3_wdata <= s2_wdata;
      s3_rdata <= read_word;
      s3_reserve_write <= s2_write && (s2_region == REGION_PORT) && (s2_field == FIELD_RESERVE);
    end
  end

  // Hold a reserve write in stage 3 until admission has judged it. Admission holds shared admissions
  // from the check until its pool has taken in the new reserve, which lands the cycle after the answer.
  assign reserve_check_valid = s3_valid && s3_reserve_write;
  assign reserve_check_port = s3_port;
  assign reserve_check_value = s3_wdata[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_wait <= 1'b0;
    end else if (reserve_check_valid) begin
      check_wait <= 1'b1;
    end else if (reserve_check_done) begin
      check_wait <= 1'b0;
    end
  end

  assign reserve_write = check_wait && reserve_check_done && reserve_ok;
  assign write_enable = (s3_valid && s3_write && !s3_reserve_write) || reserve_write;
  assign port_write = write_enable && (s3_region == REGION_PORT);
  assign class_write = write_enable && (s3_region == REGION_CLASS);

  // answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= (s3_valid && !s3_reserve_write) || (check_wait && reserve_check_done);
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && !s3_reserve_write) begin
      acc_refused <= 1'b0;
      acc_rdata <= s3_write ? 32'h0 : s3_rdata;
    end else if (check_wait && reserve_check_done) begin
      acc_refused <= !reserve_ok;
      acc_rdata <= 32'h0;
    end
  end

  // write port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        reserve_reg[p] <= 12'd0;
        port_exp_reg[p] <= 3'd0;
        pause_reg[p] <= 12'd2048;
        resume_reg[p] <= 12'd2048;
        default_class_reg[p] <= 3'd0;
        class_map_reg[p] <= CLASS_MAP_RESET;
      end
    end else if (port_write) begin
      case (s3_field)
        FIELD_RESERVE: reserve_reg[s3_port] <= s3_wdata[11:0];
        FIELD_PORT_EXP: port_exp_reg[s3_port] <= s3_wdata[2:0];
        FIELD_PAUSE: pause_reg[s3_port] <= s3_wdata[11:0];
        FIELD_RESUME: resume_reg[s3_port] <= s3_wdata[11:0];
        FIELD_DEFAULT_CLASS: default_class_reg[s3_port] <= s3_wdata[2:0];
        FIELD_CLASS_MAP: class_map_reg[s3_port] <= s3_wdata[23:0];
        default: ;
      endcase
    end
  end

  // write class registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        class_exp_reg[c] <= 3'd0;
        strict_reg[c] <= 1'b0;
        weight_reg[c] <= 8'd1;
      end
    end else if (class_write) begin
      case (s3_field)
        FIELD_CLASS_EXP: class_exp_reg[s3_class] <= s3_wdata[2:0];
        FIELD_SCHED: begin
          strict_reg[s3_class] <= s3_wdata[8];
          weight_reg[s3_class] <= s3_wdata[7:0];
        end
        default: ;
      endcase
    end
  end

  // forward class map writes to the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 8'h0;
    end else begin
      cb_valid <= 8'h0;
      if (port_write && (s3_field == FIELD_DEFAULT_CLASS || s3_field == FIELD_CLASS_MAP)) begin
        cb_valid[s3_port[3:1]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      cb_addr <= {s3_port[0], s3_field == FIELD_DEFAULT_CLASS};
      cb_data <= (s3_field == FIELD_CLASS_MAP) ? s3_wdata[23:0] : {21'h0, s3_wdata[2:0]};
    end
  end

endmodule
