// Output stream port with a registered ready, a skid entry and the advance decision.
module sr_out_port (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic [9:0] pixel,
  input  logic       pixel_valid,
  input  logic       pixel_sof,
  input  logic       pixel_eol,
  input  logic       pixel_eof,
  output logic       advance,
  output logic       out_valid,
  output logic [9:0] out_data,
  output logic       out_sof,
  output logic       out_eol,
  input  logic       out_ready,
  output logic       frame_done
);

  // HANDSHAKE
  // out_ready drives only out_ready_q, the decision register, the two valid
  // bits and the output entry's gate. Each of them takes out_ready in the last
  // gate before its input, to leave the pin's late arrival the rest of the cycle.
  logic       entry_valid;      // output entry holds a pixel
  logic       out_eof;          // end-of-frame flag of the output entry
  logic       skid_valid;
  logic [9:0] skid_data;
  logic       skid_sof;
  logic       skid_eol;
  logic       skid_eof;
  logic       head_free;        // output entry empty or taken on this edge
  logic       push;             // pixel arriving on this edge
  logic       pending;          // a pixel for the output entry if it is free
  logic       out_ready_q;
  logic       eof_offered;

  assign head_free = ~entry_valid | out_ready;
  assign push = advance & pixel_valid;
  assign pending = skid_valid | push;

  // The decision register holds out_ready_q | ~entry_valid for the coming cycle. It may
  // admit one pixel more than the output entry can pass, which the skid entry keeps.
  always_ff @(posedge clk) begin
    if (rst) begin
      advance     <= 1'b1;
      out_ready_q <= 1'b0;
    end else begin
      advance     <= out_ready | ~(entry_valid | pending);
      out_ready_q <= out_ready;
    end
  end

  // OUTPUT ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pending | (entry_valid & ~out_ready);
    end
  end

  logic clock_head;

  sr_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_free | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_head)
  );

  always_ff @(posedge clock_head) begin
    out_data <= skid_valid ? skid_data : pixel;
    if (rst) begin
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_eof <= 1'b0;
    end else begin
      out_sof <= skid_valid ? skid_sof : pixel_sof;
      out_eol <= skid_valid ? skid_eol : pixel_eol;
      out_eof <= skid_valid ? skid_eof : pixel_eof;
    end
  end

  // The synchronized reset takes out_valid low from the edge after it rises,
  // so that no pixel leaves at the first edge at which the port is reset.
  assign out_valid = entry_valid & ~rst;

  // SKID ENTRY
  // The entry fills when a pixel arrives while the output entry stays busy,
  // and empties once the output entry is free.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid & push) | (entry_valid & pending & ~out_ready);
    end
  end

  logic clock_skid;

  sr_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_skid)
  );

  always_ff @(posedge clock_skid) begin
    skid_data <= pixel;
    skid_sof  <= pixel_sof;
    skid_eol  <= pixel_eol;
    skid_eof  <= pixel_eof;
  end

  // FRAME DONE
  always_ff @(posedge clk) begin
    if (rst) begin
      eof_offered <= 1'b0;
    end else begin
      eof_offered <= entry_valid & out_eof;
    end
  end

  assign frame_done = eof_offered & out_ready_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && skid_valid && !head_free)) else $error("sr_out_port: pixel pushed into a full skid buffer");
    end
  end

endmodule
