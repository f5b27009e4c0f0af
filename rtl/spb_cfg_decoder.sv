// Configuration packet decoder

module spb_cfg_decoder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_in_tvalid,
  output logic        cfg_in_tready,
  input  logic [31:0] cfg_in_tdata,
  input  logic        cfg_in_tlast,

  output logic        cfg_out_tvalid,
  input  logic        cfg_out_tready,
  output logic [31:0] cfg_out_tdata,
  output logic        cfg_out_tlast,

  input  logic        link_ready,
  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [23:0] req_wdata,
  input  logic        resp_valid,
  input  logic        resp_refused,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ADDRESS = 2'b01;
  localparam logic [1:0] STATUS_FORMAT = 2'b10;
  localparam logic [1:0] STATUS_REFUSED = 2'b11;

  typedef enum logic [2:0] {
    DISCARD,
    RECEIVE,
    CHECK,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic [1:0]  opcode;
  logic [7:0]  count;
  logic [15:0] base_addr;
  logic [4:0]  words;
  logic [4:0]  index;
  logic [1:0]  status;
  logic        addr_error;
  logic [31:0] buffer [16];

  logic        beat_in;
  logic        format_ok;
  logic        last_index;
  logic [16:0] run_addr;
  logic [23:0] buffer_word;
  logic        word_error;
  logic        out_free;
  logic        out_valid;
  logic        has_data;
  logic [31:0] header_out;

  // classify one register address
  function automatic logic address_bad(input logic [16:0] addr, input logic write, input logic [11:0] value);
    logic mapped;
    logic read_only;
    logic reserve;
    mapped = 1'b0;
    read_only = 1'b0;
    reserve = 1'b0;
    if (addr[16:2] == 15'h0) begin
      mapped = 1'b1;
      read_only = 1'b1;
    end else if (addr[16:8] == 9'h001) begin
      mapped = (addr[3:0] <= 4'd6) || (addr[3:0] >= 4'd8 && addr[3:0] <= 4'd10);
      read_only = (addr[3:0] >= 4'd6);
      reserve = (addr[3:0] == 4'd0);
    end else if (addr[16:7] == 10'h004) begin
      mapped = (addr[3:0] <= 4'd2);
      read_only = (addr[3:0] == 4'd2);
    end
    address_bad = !mapped || (write && read_only) || (write && reserve && value > 12'd2048);
  endfunction

  // find last response beat
  function automatic logic response_last(input logic [4:0] beat, input logic data, input logic [7:0] data_words);
    response_last = !data || ({3'b0, beat} == data_words);
  endfunction

  assign beat_in = cfg_in_tvalid & cfg_in_tready;

  // Gate both handshakes with the reset, so that no beat is taken or offered in the edge that clears the
  // decoder.
  assign cfg_in_tready = ((state == DISCARD) | ((state == RECEIVE) & link_ready)) & rst_n;

  // check packet shape
  always_comb begin
    format_ok = 1'b0;
    if (count >= 8'd1 && count <= 8'd16) begin
      if (opcode == OP_WRITE) begin
        format_ok = ({3'b0, words} == count + 8'd1);
      end else if (opcode == OP_READ) begin
        format_ok = (words == 5'd1);
      end
    end
  end

  assign last_index = ({3'b0, index} == count - 8'd1);
  assign run_addr = {1'b0, base_addr} + {12'h0, index};
  assign buffer_word = buffer[index[3:0]][23:0];
  assign word_error = address_bad(run_addr, opcode == OP_WRITE, buffer_word[11:0]);

  // Sequence packets. A reset can fall inside a packet whose sender was not reset, so the decoder starts
  // by discarding every beat up to the first tlast and answers that packet with a format error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      opcode <= 2'b00;
      count <= 8'h0;
      base_addr <= 16'h0;
      words <= 5'd0;
      index <= 5'd0;
      status <= STATUS_OK;
      addr_error <= 1'b0;
    end else begin
      case (state)
        DISCARD: begin
          if (beat_in && cfg_in_tlast) begin
            status <= STATUS_FORMAT;
            index <= 5'd0;
            state <= RESPOND;
          end
        end

        RECEIVE: begin
          if (beat_in) begin
            if (words == 5'd0) begin
              opcode <= cfg_in_tdata[31:30];
              count <= cfg_in_tdata[23:16];
              base_addr <= cfg_in_tdata[15:0];
            end
            if (words != 5'd31) begin
              words <= words + 5'd1;
            end
            if (cfg_in_tlast) begin
              state <= CHECK;
              index <= 5'd0;
              addr_error <= 1'b0;
            end
          end
        end

        CHECK: begin
          if (!format_ok) begin
            status <= STATUS_FORMAT;
            index <= 5'd0;
            state <= RESPOND;
          end else if (last_index) begin
            index <= 5'd0;
            if (addr_error || word_error) begin
              status <= STATUS_ADDRESS;
              state <= RESPOND;
            end else begin
              status <= STATUS_OK;
              state <= ISSUE;
            end
          end else begin
            addr_error <= addr_error | word_error;
            index <= index + 5'd1;
          end
        end

        ISSUE: begin
          if (req_ready) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (resp_valid && resp_refused) begin
            status <= STATUS_REFUSED;
            index <= 5'd0;
            state <= RESPOND;
          end else if (resp_valid && last_index) begin
            index <= 5'd0;
            state <= RESPOND;
          end else if (resp_valid) begin
            index <= index + 5'd1;
            state <= ISSUE;
          end
        end

        RESPOND: begin
          if (out_free) begin
            index <= index + 5'd1;
            if (response_last(index, has_data, count)) begin
              words <= 5'd0;
              state <= RECEIVE;
            end
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

  // store write data and read results
  always_ff @(posedge clk) begin
    if (state == RECEIVE && beat_in && words != 5'd0 && words <= 5'd16) begin
      buffer[words[3:0] - 4'd1] <= cfg_in_tdata;
    end else if (state == WAIT && resp_valid && !resp_refused && opcode == OP_READ) begin
      buffer[index[3:0]] <= resp_rdata;
    end
  end

  // present one access
  assign req_valid = (state == ISSUE);
  assign req_write = (opcode == OP_WRITE);
  assign req_addr = run_addr[15:0];
  assign req_wdata = buffer_word;

  // build response beats
  assign has_data = (status == STATUS_OK) && (opcode == OP_READ);
  assign header_out = {opcode, status, 4'h0, count, base_addr};
  assign out_free = !out_valid || cfg_out_tready;

  assign cfg_out_tvalid = out_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      cfg_out_tlast <= 1'b0;
    end else if (state == RESPOND && out_free) begin
      out_valid <= 1'b1;
      cfg_out_tlast <= response_last(index, has_data, count);
    end else if (cfg_out_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND && out_free) begin
      if (index == 5'd0) begin
        cfg_out_tdata <= header_out;
      end else begin
        cfg_out_tdata <= buffer[index[3:0] - 4'd1];
      end
    end
  end

endmodule
