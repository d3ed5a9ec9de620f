// Input stream port that hands on exactly one frame size of pixels per frame.
module sr_in_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [9:0]  in_data,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        in_ready,
  input  logic        pause,
  input  logic [10:0] frame_width,
  input  logic [10:0] frame_height,
  output logic        pixel_valid,
  output logic [9:0]  pixel_data,
  output logic        pixel_eol,     // column W-1
  output logic        pixel_eof,     // column W-1 of row H-1
  input  logic        pixel_ready,
  output logic        input_waiting,
  output logic        frame_started,
  output logic        missing_sof,
  output logic        early_eol,
  output logic        late_eol
);

  typedef enum logic [1:0] {
    WAIT_SOF,
    IN_ROW,
    PAD_ROW,
    DROP_ROW
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_q;
  logic        head_valid;
  logic [9:0]  head_data;
  logic        head_sof;
  logic        head_eol;
  logic        skid_valid;
  logic [9:0]  skid_data;
  logic        skid_sof;
  logic        skid_eol;
  logic [10:0] column;
  logic [10:0] row;
  logic        drop_ends_frame;   // the row being dropped was the last of its frame

  // SKID BUFFER
  logic arrival;
  logic pop;
  logic head_free;
  logic skid_valid_next;

  assign arrival         = in_valid & ready_q;
  assign head_free       = ~head_valid | pop;
  assign skid_valid_next = skid_valid ? ~head_free : (arrival & ~head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (head_free)
          skid_valid <= 1'b0;
      end else if (arrival) begin
        if (head_free)
          head_valid <= 1'b1;
        else
          skid_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid) begin
      if (head_free) begin
        head_data <= skid_data;
        head_sof  <= skid_sof;
        head_eol  <= skid_eol;
      end
    end else if (arrival) begin
      if (head_free) begin
        head_data <= in_data;
        head_sof  <= in_sof;
        head_eol  <= in_eol;
      end else begin
        skid_data <= in_data;
        skid_sof  <= in_sof;
        skid_eol  <= in_eol;
      end
    end
  end

  // ROW AND FRAME CHECKS
  logic last_column;
  logic last_row;
  logic take;
  logic start;
  logic drop_missing;
  logic row_end;
  logic early;
  logic late;

  // FRAME SIZE COPIES
  // The frame size changes only while the block is idle, long before the
  // next start-of-frame, so a copy one edge behind is exact.
  logic [10:0] width_penult;
  logic [10:0] height_penult;

  always_ff @(posedge clk) begin
    width_penult  <= frame_width - 11'd2;
    height_penult <= frame_height - 11'd2;
  end

  assign pixel_valid = ((state == IN_ROW) & head_valid) | (state == PAD_ROW);
  assign pixel_data  = head_data;
  assign pixel_eol   = last_column;
  assign pixel_eof   = last_column & last_row;
  assign take        = pixel_valid & pixel_ready;

  always_comb begin
    pop          = 1'b0;
    start        = 1'b0;
    drop_missing = 1'b0;
    row_end      = 1'b0;
    early        = 1'b0;
    late         = 1'b0;
    state_next   = state;
    case (state)
      WAIT_SOF: begin
        // A pixel taken is decided on at once. pause acts only at the pins,
        // so a start-of-frame that was taken always starts its frame.
        if (head_valid) begin
          if (head_sof) begin
            start      = 1'b1;
            state_next = IN_ROW;
          end else begin
            drop_missing = 1'b1;
            pop          = 1'b1;
          end
        end
      end
      IN_ROW: begin
        if (take) begin
          if (last_column) begin
            pop     = 1'b1;
            row_end = 1'b1;
            late    = ~head_eol;
          end else if (head_eol) begin
            early      = 1'b1;
            state_next = PAD_ROW;
          end else begin
            pop = 1'b1;
          end
        end
      end
      PAD_ROW: begin
        // The early end-of-line pixel stays at the head and is sent again.
        if (take && last_column) begin
          pop     = 1'b1;
          row_end = 1'b1;
        end
      end
      default: begin
        pop = head_valid;
        if (head_valid && head_eol) begin
          if (drop_ends_frame)
            state_next = WAIT_SOF;
          else
            state_next = IN_ROW;
        end
      end
    endcase
    if (row_end) begin
      if (late)
        state_next = DROP_ROW;
      else if (last_row)
        state_next = WAIT_SOF;
      else
        state_next = IN_ROW;
    end
  end

  // The last column and row flags are registered beside their counters. A
  // count restarts at 0, which is never the last, because the width is at
  // least 48 and the height at least 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= WAIT_SOF;
      column          <= '0;
      row             <= '0;
      last_column     <= 1'b0;
      last_row        <= 1'b0;
      drop_ends_frame <= 1'b0;
    end else begin
      state <= state_next;
      if (start) begin
        column      <= '0;
        row         <= '0;
        last_column <= 1'b0;
        last_row    <= 1'b0;
      end else if (row_end) begin
        column          <= '0;
        row             <= row + 11'd1;
        last_column     <= 1'b0;
        last_row        <= (row == height_penult);
        drop_ends_frame <= last_row;
      end else if (take) begin
        column      <= column + 11'd1;
        last_column <= (column == width_penult);
      end
    end
  end

  // FRAME POSITION AT THE PINS
  // The head of the buffer decides on a pixel one or more cycles after it
  // was taken, so the frame boundary is also followed at the pins: the same
  // row and frame rules, applied to each pixel as it is taken. A row ends
  // at column W-1 or at an early end-of-line, a late row drops up to and
  // including the next end-of-line, and the frame ends with row H-1.
  typedef enum logic [1:0] {
    PIN_WAIT,
    PIN_ROW,
    PIN_DROP
  } pin_state_t;

  pin_state_t  pin_state;
  pin_state_t  pin_state_next;
  logic [10:0] pin_column;
  logic [10:0] pin_row;
  logic        pin_last_column;
  logic        pin_last_row;
  logic        pin_drop_ends_frame;
  logic        pin_keep;      // the pixel taken is a column of the frame
  logic        pin_row_end;   // ... and ends its row
  logic        pin_late;      // ... and is column W-1 without an end-of-line

  always_comb begin
    pin_state_next = pin_state;
    pin_keep       = 1'b0;
    pin_row_end    = 1'b0;
    pin_late       = 1'b0;
    if (arrival) begin
      case (pin_state)
        PIN_WAIT: begin
          // A start-of-frame is column 0 of row 0, never the last of either.
          if (in_sof) begin
            pin_keep       = 1'b1;
            pin_row_end    = in_eol;
            pin_state_next = PIN_ROW;
          end
        end
        PIN_ROW: begin
          pin_keep    = 1'b1;
          pin_row_end = pin_last_column | in_eol;
          pin_late    = pin_last_column & ~in_eol;
          if (pin_late)
            pin_state_next = PIN_DROP;
          else if (pin_row_end && pin_last_row)
            pin_state_next = PIN_WAIT;
        end
        default: begin
          if (in_eol && pin_drop_ends_frame)
            pin_state_next = PIN_WAIT;
          else if (in_eol)
            pin_state_next = PIN_ROW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_state           <= PIN_WAIT;
      pin_column          <= '0;
      pin_row             <= '0;
      pin_last_column     <= 1'b0;
      pin_last_row        <= 1'b0;
      pin_drop_ends_frame <= 1'b0;
    end else begin
      pin_state <= pin_state_next;
      if (pin_keep) begin
        if (pin_row_end) begin
          pin_column          <= '0;
          pin_last_column     <= 1'b0;
          pin_row             <= (pin_state == PIN_WAIT) ? 11'd1 : pin_row + 11'd1;
          pin_last_row        <= (pin_state == PIN_WAIT) ? 1'b0 : (pin_row == height_penult);
          pin_drop_ends_frame <= pin_last_row;
        end else begin
          pin_column          <= (pin_state == PIN_WAIT) ? 11'd1 : pin_column + 11'd1;
          pin_last_column     <= (pin_state == PIN_WAIT) ? 1'b0 : (pin_column == width_penult);
          if (pin_state == PIN_WAIT) begin
            pin_row      <= '0;
            pin_last_row <= 1'b0;
          end
        end
      end
    end
  end

  // READY AND STATUS
  // With pause set, in_ready falls in the cycle after the pixel that ends a
  // frame at the pins is taken, and stays low while the port waits there.
  // It also falls in the cycle after pause is written, since pause is a
  // register.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      frame_started <= 1'b0;
      missing_sof   <= 1'b0;
      early_eol     <= 1'b0;
      late_eol      <= 1'b0;
    end else begin
      ready_q       <= ~skid_valid_next & (state_next != PAD_ROW) & ~((pin_state_next == PIN_WAIT) & pause);
      frame_started <= start;
      missing_sof   <= drop_missing;
      early_eol     <= early;
      late_eol      <= late;
    end
  end

  // The synchronized reset takes in_ready low from the edge after it rises,
  // so that the port takes nothing at the first edge at which it is reset.
  assign in_ready      = ready_q & ~rst;
  // Waiting for a start-of-frame with no pixel held
  assign input_waiting = (state == WAIT_SOF) & ~head_valid;

endmodule
