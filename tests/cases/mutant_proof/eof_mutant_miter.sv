module eof_mutant_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [49:0]  column,
  input  logic         column_valid,
  input  logic         column_first,
  input  logic         column_second,
  input  logic         column_penult,
  input  logic         column_last,
  input  logic         column_top,
  input  logic         column_bottom,
  input  logic [1:0]   column_phase,
  input  logic [20:0]  strength_1,
  input  logic [20:0]  strength_2,
  input  logic [20:0]  strength_3,
  input  logic [7:0]   coherence,
  input  logic [95:0]  blend_table,
  input  logic [9:0]   filtered,
  input  logic         out_ready
);

  // ORIGINAL AND MUTANT
  // Both copies take the same inputs and start from states of their own.
  logic frame_done_original;
  logic frame_done_mutant;

  eof_path #(.MUTANT(0)) u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .column        (column),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .column_second (column_second),
    .column_penult (column_penult),
    .column_last   (column_last),
    .column_top    (column_top),
    .column_bottom (column_bottom),
    .column_phase  (column_phase),
    .strength_1    (strength_1),
    .strength_2    (strength_2),
    .strength_3    (strength_3),
    .coherence     (coherence),
    .blend_table   (blend_table),
    .filtered      (filtered),
    .out_ready     (out_ready),
    .frame_done    (frame_done_original)
  );

  eof_path #(.MUTANT(1)) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .column        (column),
    .column_valid  (column_valid),
    .column_first  (column_first),
    .column_second (column_second),
    .column_penult (column_penult),
    .column_last   (column_last),
    .column_top    (column_top),
    .column_bottom (column_bottom),
    .column_phase  (column_phase),
    .strength_1    (strength_1),
    .strength_2    (strength_2),
    .strength_3    (strength_3),
    .coherence     (coherence),
    .blend_table   (blend_table),
    .filtered      (filtered),
    .out_ready     (out_ready),
    .frame_done    (frame_done_mutant)
  );

  // PROPERTY
  // Every register starts free. The pixel reset is held over the first two
  // clock edges, because only the second one is sure to pass the clock gates.
  // scan_en is held low, because in the netlist it turns every flop into a
  // shift stage and the RTL with its gates forced open is no mode of the block.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk)
    if (edges != 2'd2)
      edges <= edges + 2'd1;

  always_comb begin
    assume (!scan_en);
    if (edges != 2'd2)
      assume (rst);
    else
      assert (frame_done_original == frame_done_mutant);
  end

endmodule

module eof_path #(
  parameter bit MUTANT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [49:0]  column,
  input  logic         column_valid,
  input  logic         column_first,
  input  logic         column_second,
  input  logic         column_penult,
  input  logic         column_last,
  input  logic         column_top,
  input  logic         column_bottom,
  input  logic [1:0]   column_phase,
  input  logic [20:0]  strength_1,
  input  logic [20:0]  strength_2,
  input  logic [20:0]  strength_3,
  input  logic [7:0]   coherence,
  input  logic [95:0]  blend_table,
  input  logic [9:0]   filtered,
  input  logic         out_ready,
  output logic         frame_done
);

  logic         advance;
  logic [249:0] hash_window;
  logic         window_valid;
  logic         window_sof;
  logic         window_eol;
  logic         window_eof;
  logic [1:0]   window_phase;
  logic [9:0]   blend_centre;
  logic [5:0]   blend_weight;
  logic         blend_valid;
  logic         blend_sof;
  logic         blend_eol;
  logic         blend_eof;
  logic [9:0]   pixel;
  logic         pixel_valid;
  logic         pixel_sof;
  logic         pixel_eol;
  logic         pixel_eof;

  // WINDOW
  if (MUTANT) begin : g_mutant
    sr_window_mutant #(
      .WINDOW_OFFSET (11)
    ) u_window (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .column        (column),
      .column_valid  (column_valid),
      .column_first  (column_first),
      .column_second (column_second),
      .column_penult (column_penult),
      .column_last   (column_last),
      .column_top    (column_top),
      .column_bottom (column_bottom),
      .column_phase  (column_phase),
      .hash_window   (hash_window),
      .window_valid  (window_valid),
      .window_sof    (window_sof),
      .window_eol    (window_eol),
      .window_eof    (window_eof),
      .window_phase  (window_phase),
      .filter_window ()
    );
  end else begin : g_original
    sr_window #(
      .WINDOW_OFFSET (11)
    ) u_window (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .advance       (advance),
      .column        (column),
      .column_valid  (column_valid),
      .column_first  (column_first),
      .column_second (column_second),
      .column_penult (column_penult),
      .column_last   (column_last),
      .column_top    (column_top),
      .column_bottom (column_bottom),
      .column_phase  (column_phase),
      .hash_window   (hash_window),
      .window_valid  (window_valid),
      .window_sof    (window_sof),
      .window_eol    (window_eol),
      .window_eof    (window_eof),
      .window_phase  (window_phase),
      .filter_window ()
    );
  end

  // TAG DELAY LINES, BLEND AND OUTPUT PORT
  sr_hash u_hash (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (advance),
    .hash_window  (hash_window),
    .window_valid (window_valid),
    .window_sof   (window_sof),
    .window_eol   (window_eol),
    .window_eof   (window_eof),
    .window_phase (window_phase),
    .strength_1   (strength_1),
    .strength_2   (strength_2),
    .strength_3   (strength_3),
    .coherence    (coherence),
    .blend_table  (blend_table),
    .kernel_addr  (),
    .kernel_valid (),
    .blend_centre (blend_centre),
    .blend_weight (blend_weight),
    .blend_valid  (blend_valid),
    .blend_sof    (blend_sof),
    .blend_eol    (blend_eol),
    .blend_eof    (blend_eof)
  );

  sr_blend u_blend (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .advance     (advance),
    .filtered    (filtered),
    .centre      (blend_centre),
    .weight      (blend_weight),
    .valid       (blend_valid),
    .sof         (blend_sof),
    .eol         (blend_eol),
    .eof         (blend_eof),
    .pixel       (pixel),
    .pixel_valid (pixel_valid),
    .pixel_sof   (pixel_sof),
    .pixel_eol   (pixel_eol),
    .pixel_eof   (pixel_eof)
  );

  sr_out_port u_out_port (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pixel       (pixel),
    .pixel_valid (pixel_valid),
    .pixel_sof   (pixel_sof),
    .pixel_eol   (pixel_eol),
    .pixel_eof   (pixel_eof),
    .advance     (advance),
    .out_valid   (),
    .out_data    (),
    .out_sof     (),
    .out_eol     (),
    .out_ready   (out_ready),
    .frame_done  (frame_done)
  );

endmodule
