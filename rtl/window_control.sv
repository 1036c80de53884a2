// ============================================================================
// window_control.sv
// Window sequencing, bin issue and transmit credits
// ============================================================================

module window_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_start,
  input  logic        line_end,
  output logic        slot_free,
  output logic        windows_caught_up,
  output logic [3:0]  write_slot,
  output logic [3:0]  window_slot,
  input  logic [10:0] newest_length_m1,
  input  logic [5:0]  fifo_free,
  input  logic        fifo_write,
  output logic        step_valid,
  output logic        step_header,
  output logic [10:0] step_index,
  output logic        step_first,
  output logic [3:0]  step_slot,
  output logic        issue_read,
  output logic [10:0] issue_bin,
  output logic [3:0]  issue_slot
);

  localparam int SLOTS        = 9;
  localparam int HEADER_WORDS = 3;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  // ==========================================================================
  // Line and window counts
  // ==========================================================================

  // Counts wrap at 16. Lines run at most two ahead of the windows, so the
  // differences below stay exact. A window is started at its first header
  // slot and done once its last bin has left the issue pipeline, and the
  // next window may start in the cycle after its last bin.
  logic [3:0] lines_started;
  logic [3:0] lines_complete;
  logic [3:0] windows_started;
  logic [3:0] windows_done;
  logic [3:0] lines_ahead;
  logic       window_start;
  logic       window_end;
  logic       window_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_started   <= '0;
      lines_complete  <= '0;
      windows_started <= '0;
      windows_done    <= '0;
      write_slot      <= '0;
      window_slot     <= '0;
    end else begin
      if (line_start)
        lines_started <= lines_started + 4'd1;
      if (line_end) begin
        lines_complete <= lines_complete + 4'd1;
        write_slot     <= next_slot(write_slot);
      end
      if (window_start)
        windows_started <= windows_started + 4'd1;
      if (window_end)
        window_slot <= next_slot(window_slot);
      if (window_done)
        windows_done <= windows_done + 4'd1;
    end
  end

  // ==========================================================================
  // Transmit credit
  // ==========================================================================

  // Words stepped and not yet written into the transmit FIFO
  logic       step;
  logic [3:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= '0;
    else
      in_flight <= in_flight + 4'(step) - 4'(fifo_write);
  end

  // ==========================================================================
  // Window sequence
  // ==========================================================================

  logic        active;
  logic        in_header;
  logic [1:0]  header_count;
  logic [10:0] bin;
  logic [10:0] length_m1;
  logic        last_bin;

  assign step         = active & (fifo_free > 6'(in_flight));
  assign last_bin     = ~in_header & (bin == length_m1);
  assign window_end   = step & last_bin;
  assign window_start = (lines_complete != windows_started) & (~active | window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      in_header    <= 1'b0;
      header_count <= '0;
      bin          <= '0;
    end else begin
      if (window_start) begin
        active       <= 1'b1;
        in_header    <= 1'b1;
        header_count <= '0;
        bin          <= '0;
      end else if (step) begin
        if (in_header) begin
          header_count <= header_count + 2'd1;
          in_header    <= header_count != 2'(HEADER_WORDS - 1);
        end else begin
          bin    <= bin + 11'd1;
          active <= ~last_bin;
        end
      end
    end
  end

  // The slot of line L was last read by window L - 2, whose reads are all
  // issued two cycles after its last bin. The line's first sample write
  // comes at least five cycles after the parser sees the slot free, so the
  // slot is free from the cycle after that last bin. Held packets wait for
  // the window to be done.
  logic [3:0] windows_ended;

  assign windows_ended     = windows_started - 4'(active);
  assign slot_free         = (lines_started - windows_ended) <= 4'd1;
  assign lines_ahead       = lines_started - windows_done;
  assign windows_caught_up = lines_ahead == 4'd0;

  // window_slot moves on after the last bin, so the length is taken in the
  // header slots
  always_ff @(posedge clk) begin
    if (step & in_header)
      length_m1 <= newest_length_m1;
  end

  // ==========================================================================
  // Step register, two cycles ahead of the issue
  // ==========================================================================

  logic step_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid  <= 1'b0;
      step_header <= 1'b0;
      step_first  <= 1'b0;
      step_last   <= 1'b0;
    end else begin
      step_valid  <= step;
      step_header <= in_header;
      step_first  <= ~in_header & (bin == '0);
      step_last   <= step & last_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      step_index <= in_header ? 11'(header_count) : bin;
      step_slot  <= window_slot;
    end
  end

  // ==========================================================================
  // Issue register and window completion
  // ==========================================================================

  // A window is done once its last bin has loaded the weight request
  // registers, two cycles after its line read. Its slot is free from then.
  logic [2:0] last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      last_stage <= '0;
    end else begin
      issue_read <= step_valid & ~step_header & (step_index[1:0] == 2'd0);
      last_stage <= {last_stage[1:0], step_last};
    end
  end

  assign window_done = last_stage[2];

  always_ff @(posedge clk) begin
    issue_bin  <= step_index;
    issue_slot <= step_slot;
  end

endmodule
