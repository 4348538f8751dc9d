// Configuration packet decoder with the drain ahead of each operation.
module rpe_top_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FIFO HEAD
  input  logic        head_valid,
  input  logic        head_config,
  input  logic [7:0]  held_opcode,      // copy of the head taken while idle
  input  logic [63:0] held_word1,
  input  logic [63:0] held_word2,
  output logic        busy,
  output logic        pop,

  // DRAIN STATUS
  input  logic        steer,
  input  logic [3:0]  beat_valid,       // spine register
  input  logic [3:0]  slice_idle,
  input  logic        miss_busy,

  // REGION TABLE
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic        cfg_page,
  output logic [11:0] cfg_index,
  output logic [40:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [40:0] cfg_rdata,

  // SLICES AND COMPLETION WRITER
  output logic [3:0]  invalidate,
  output logic        base_write,
  output logic [63:0] base_value,
  output logic        reply_valid,
  output logic        reply_error,      // unknown opcode, else read reply
  output logic [63:0] reply_address,
  output logic [40:0] reply_value,
  input  logic        reply_taken
);

  // A beat steered in cycle 0 sits in the spine register in cycle 1 and in the slice's input flop
  // in cycle 2 while the slice still reports idle. The slice's idle flop falls in cycle 3, or in
  // cycle 4 at the latest, so idle is trusted only from cycle 5 after the last steered beat.
  localparam logic [2:0] DrainLatency = 3'd4;

  typedef enum logic [2:0] {
    Idle,
    Decode,
    Drain,
    Table,
    Reply,
    Pop
  } state_t;

  state_t state;
  logic   capture;
  logic   decode;

  assign capture = state == Idle && head_valid && head_config;
  assign decode  = state == Decode;
  assign busy    = state != Idle;
  assign pop     = state == Pop;

  // OPCODE DECODE
  // The ingress copies the packet on the capture edge, and the copy is decoded in Decode.
  logic held_write_descriptor;
  logic held_write_page;
  logic held_read_descriptor;
  logic held_read_page;
  logic held_set_base;
  logic held_invalidate;
  logic held_unknown;

  assign held_write_descriptor = held_opcode == 8'h01;
  assign held_write_page       = held_opcode == 8'h02;
  assign held_read_descriptor  = held_opcode == 8'h03;
  assign held_read_page        = held_opcode == 8'h04;
  assign held_set_base         = held_opcode == 8'h05;
  assign held_invalidate       = held_opcode == 8'h06;
  assign held_unknown          = held_opcode == 8'h00 || held_opcode > 8'h06;

  // OPERATION REGISTER
  logic operation_clk;
  logic op_write;
  logic op_read;
  logic op_read_page;
  logic op_set_base;
  logic op_invalidate;
  logic op_unknown;

  rpe_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (decode || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (!rst_n) begin
      op_write      <= 1'b0;
      op_read       <= 1'b0;
      op_read_page  <= 1'b0;
      op_set_base   <= 1'b0;
      op_invalidate <= 1'b0;
      op_unknown    <= 1'b0;
      cfg_write     <= 1'b0;
      cfg_page      <= 1'b0;
    end else begin
      op_write      <= held_write_descriptor || held_write_page;
      op_read       <= held_read_descriptor || held_read_page;
      op_read_page  <= held_read_page;
      op_set_base   <= held_set_base;
      op_invalidate <= held_invalidate;
      op_unknown    <= held_unknown;
      cfg_write     <= held_write_descriptor || held_write_page;
      cfg_page      <= held_write_page || held_read_page;
    end
  end

  // OPERANDS
  // Only the named bits are passed on. Word 1 keeps all 64 bits for the read reply, and holds the
  // opcode instead when the opcode is unknown, so the reply address needs no later mux.
  logic operand_clk;
  logic [63:0] word2;

  rpe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    reply_address <= held_unknown ? {56'd0, held_opcode} : held_word1;
    word2         <= held_write_page ? {32'd0, held_word2[31:0]} : held_word2;
    cfg_index     <= held_write_page || held_read_page ? held_word1[11:0] : {2'd0, held_word1[9:0]};
  end

  assign cfg_wdata    = word2[40:0];
  assign base_value   = word2;
  assign reply_error = op_unknown;

  // ANSWER VALUE
  logic value_clk;
  logic value_load;

  assign value_load = decode || (state == Table && cfg_done);

  rpe_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (decode) begin
      reply_value <= 41'd1;
    end else if (op_read_page) begin
      reply_value <= {9'd0, cfg_rdata[31:0]};
    end else begin
      reply_value <= cfg_rdata;
    end
  end

  // DRAIN
  logic [2:0] steer_age;            // cycles since the last steered beat, saturating
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_age <= 3'd7;
    end else if (steer) begin
      steer_age <= 3'd1;
    end else if (steer_age != 3'd7) begin
      steer_age <= steer_age + 3'd1;
    end
  end

  assign drained = steer_age > DrainLatency && beat_valid == 4'd0 && slice_idle == 4'hf && !miss_busy;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= Idle;
      cfg_valid    <= 1'b0;
      invalidate   <= 4'd0;
      base_write   <= 1'b0;
      reply_valid  <= 1'b0;
    end else begin
      cfg_valid  <= 1'b0;
      invalidate <= 4'd0;
      base_write <= 1'b0;

      case (state)
        Idle: begin
          if (capture) begin
            state <= Decode;
          end
        end

        Decode: begin
          state <= Drain;
        end

        Drain: begin
          if (drained) begin
            cfg_valid    <= op_write || op_read;
            invalidate   <= {4{op_write || op_invalidate}};
            base_write   <= op_set_base;
            reply_valid  <= op_unknown;
            if (op_write || op_read) begin
              state <= Table;
            end else if (op_unknown) begin
              state <= Reply;
            end else begin
              state <= Pop;
            end
          end
        end

        Table: begin
          if (cfg_done) begin
            reply_valid <= op_read;
            if (op_read) begin
              state <= Reply;
            end else begin
              state <= Pop;
            end
          end
        end

        Reply: begin
          if (reply_taken) begin
            reply_valid <= 1'b0;
            state       <= Pop;
          end
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_done_expected: assert (!cfg_done || state == Table);
      a_no_steer_in_drain: assert (!(steer && busy));
    end
  end

endmodule
