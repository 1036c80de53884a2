// ============================================================================
// rx_parser.sv
// Receive packet decoder and write sequencing
// ============================================================================

module rx_parser (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Receive words
  input  logic         word_valid,
  input  logic         word_sol,
  input  logic [15:0]  word_data,
  output logic         word_take,

  // Window progress
  input  logic         slot_free,
  input  logic         windows_caught_up,

  // Line header
  output logic         line_start,
  output logic [4:0]   line_phase,
  output logic         line_block_start,
  output logic [10:0]  line_length_m1,
  output logic [10:0]  line_blind_first,
  output logic [11:0]  line_blind_count,

  // Line samples
  output logic         sample_valid,
  output logic [10:0]  sample_bin,
  output logic [15:0]  sample_data,
  output logic         line_end,
  output logic         line_cut,

  // Table, weight and register writes
  output logic         table_write,
  output logic [3:0]   table_index,
  output logic         table_valid,
  output logic [7:0]   table_mask,
  output logic         weight_write,
  output logic [8:0]   weight_set,
  output logic [127:0] weight_data,
  output logic         reg_write,
  output logic [7:0]   reg_address,
  output logic [15:0]  reg_data,

  output logic         link_error
);

  localparam logic [3:0] TYPE_ECHO     = 4'h1;
  localparam logic [3:0] TYPE_REGISTER = 4'h2;
  localparam logic [3:0] TYPE_TABLE    = 4'h3;
  localparam logic [3:0] TYPE_WEIGHT   = 4'h4;

  localparam logic [3:0] ECHO_HEADER_LAST = 4'd3;
  localparam logic [3:0] SHORT_LAST       = 4'd1;
  localparam logic [3:0] WEIGHT_LAST      = 4'd8;

  typedef enum logic [2:0] {
    DISCARD,
    IDLE,
    ECHO_HEADER,
    SAMPLES,
    COLLECT,
    HOLD
  } state_t;

  typedef enum logic [1:0] {
    KIND_REGISTER,
    KIND_TABLE,
    KIND_WEIGHT
  } kind_t;

  state_t      state;
  kind_t       kind;
  logic [3:0]  word_index;
  logic [10:0] bin_count;
  logic        first_line;
  logic [15:0] payload [8];
  logic        header_block;
  logic [8:0]  header_field;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------

  logic       head_sol;
  logic       head_body;
  logic [3:0] head_type;
  logic       type_known;
  logic       echo_ready;
  logic       at_boundary;
  logic       collecting;
  logic [3:0] collect_last;
  logic       last_sample;

  assign head_sol     = word_valid & word_sol;
  assign head_body    = word_valid & ~word_sol;
  assign head_type    = word_data[15:12];
  assign type_known   = (head_type == TYPE_REGISTER) | (head_type == TYPE_TABLE) | (head_type == TYPE_WEIGHT);
  assign echo_ready   = (head_type == TYPE_ECHO) & slot_free;
  assign at_boundary  = (state == DISCARD) | (state == IDLE);
  assign collecting   = (state == ECHO_HEADER) | (state == COLLECT);
  assign collect_last = (kind == KIND_WEIGHT) ? WEIGHT_LAST : SHORT_LAST;
  assign last_sample  = (bin_count == line_length_m1);

  // An echo header waits in the FIFO until its line slot is free. Every other
  // header, and every word of a packet in progress, is taken at once.
  always_comb begin
    case (state)
      DISCARD,
      IDLE:        word_take = head_body | (head_sol & (echo_ready | (head_type != TYPE_ECHO)));
      ECHO_HEADER,
      SAMPLES,
      COLLECT:     word_take = head_body;
      default:     word_take = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  // The next packet's first word can be taken in the line_end cycle, so a
  // line costs one core cycle a word. lines_started has counted the line
  // since its line_start, so slot_free and windows_caught_up already hold it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state        <= DISCARD;
      first_line   <= 1'b1;
      line_start   <= 1'b0;
      line_end     <= 1'b0;
      sample_valid <= 1'b0;
      table_write  <= 1'b0;
      weight_write <= 1'b0;
      reg_write    <= 1'b0;
      link_error   <= 1'b0;
    end else begin
      line_start   <= 1'b0;
      line_end     <= 1'b0;
      sample_valid <= 1'b0;
      table_write  <= 1'b0;
      weight_write <= 1'b0;
      reg_write    <= 1'b0;
      link_error   <= 1'b0;

      if (line_start) begin
        first_line <= 1'b0;
      end

      case (state)
        DISCARD,
        IDLE: begin
          if (head_sol & word_take) begin
            if (head_type == TYPE_ECHO) begin
              state <= ECHO_HEADER;
            end else if (type_known) begin
              state <= COLLECT;
            end else begin
              state      <= DISCARD;
              link_error <= 1'b1;
            end
          end else if (head_body) begin
            state      <= DISCARD;
            link_error <= (state == IDLE);
          end
        end

        ECHO_HEADER: begin
          if (head_sol) begin
            state      <= IDLE;
            link_error <= 1'b1;
          end else if (head_body & (word_index == ECHO_HEADER_LAST)) begin
            state      <= SAMPLES;
            line_start <= 1'b1;
          end
        end

        SAMPLES: begin
          if (head_sol) begin
            state      <= IDLE;
            line_end   <= 1'b1;
            link_error <= 1'b1;
          end else if (head_body) begin
            sample_valid <= 1'b1;
            if (last_sample) begin
              state    <= IDLE;
              line_end <= 1'b1;
            end
          end
        end

        COLLECT: begin
          if (head_sol) begin
            state      <= IDLE;
            link_error <= 1'b1;
          end else if (head_body & (word_index == collect_last)) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          if (windows_caught_up) begin
            state        <= IDLE;
            reg_write    <= (kind == KIND_REGISTER);
            table_write  <= (kind == KIND_TABLE);
            weight_write <= (kind == KIND_WEIGHT);
          end
        end
      endcase
    end
  end

  // Packet kind, word position and line bin
  always_ff @(posedge core_clk) begin
    if (at_boundary & head_sol) begin
      word_index <= 4'd1;
      case (head_type)
        TYPE_TABLE:  kind <= KIND_TABLE;
        TYPE_WEIGHT: kind <= KIND_WEIGHT;
        default:     kind <= KIND_REGISTER;
      endcase
    end else if (collecting & head_body) begin
      word_index <= word_index + 4'd1;
    end

    if (state == ECHO_HEADER) begin
      bin_count <= '0;
    end else if ((state == SAMPLES) & head_body) begin
      bin_count <= bin_count + 11'd1;
    end

    if (state == SAMPLES) begin
      line_cut <= head_sol;
    end
  end

  // --------------------------------------------------------------------------
  // Header and payload registers
  // --------------------------------------------------------------------------

  // Each register is loaded once per packet, so each has its own clock gate.
  logic header_clk;

  clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (at_boundary & head_sol & word_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_block <= word_data[11];
    header_field <= word_data[8:0];
  end

  for (genvar k = 0; k < 8; k++) begin : payload_word
    logic        payload_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (collecting & head_body & (word_index == 4'(k + 1))),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      value <= word_data;
    end

    assign payload[k]              = value;
    assign weight_data[16*k +: 16] = value;
  end

  // Samples
  always_ff @(posedge core_clk) begin
    if ((state == SAMPLES) & head_body) begin
      sample_bin  <= bin_count;
      sample_data <= word_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output fields
  // --------------------------------------------------------------------------

  assign line_phase       = header_field[4:0];
  assign line_block_start = header_block | first_line;
  assign line_length_m1   = payload[0][10:0];
  assign line_blind_first = payload[1][10:0];
  assign line_blind_count = payload[2][11:0];

  assign table_index  = header_field[3:0];
  assign table_valid  = payload[0][8];
  assign table_mask   = payload[0][7:0];
  assign weight_set   = header_field;
  assign reg_address  = header_field[7:0];
  assign reg_data     = payload[0];

endmodule
