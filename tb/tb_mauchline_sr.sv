`timescale 1ns/1ps

module tb_mauchline_sr;

  // CLOCKS
  real period_ns = 0.84175;
  logic clk_pix = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_pix = ~clk_pix;
  end

  // The configuration clock starts off phase, so its edges walk across the pixel clock.
  initial begin
    #1.37;
    forever #2.5 clk_cfg = ~clk_cfg;
  end

  // DEVICE UNDER TEST
  logic        rst_pix_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [9:0]  in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_eol = 1'b0;
  logic        in_ready;
  logic        out_valid;
  logic [9:0]  out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_ready = 1'b1;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mauchline_sr dut (
    .clk_pix   (clk_pix),
    .rst_pix_n (rst_pix_n),
    .clk_cfg   (clk_cfg),
    .rst_cfg_n (rst_cfg_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_ready (out_ready),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] STATUS      = 12'h001;
  localparam logic [11:0] FRAME_SIZE  = 12'h002;
  localparam logic [11:0] PRESCALE_V0 = 12'h004;
  localparam logic [11:0] PRESCALE_V1 = 12'h005;
  localparam logic [11:0] STRENGTH_1  = 12'h008;
  localparam logic [11:0] STRENGTH_2  = 12'h009;
  localparam logic [11:0] COHERENCE   = 12'h00B;
  localparam logic [11:0] BLEND_TABLE = 12'h00C;
  localparam logic [11:0] KERNEL      = 12'h800;

  localparam logic [31:0] IDLE        = 32'h1;
  localparam logic [31:0] REFUSED     = 32'h2;
  localparam logic [31:0] LATE_EOL    = 32'h4;
  localparam logic [31:0] EARLY_EOL   = 32'h8;
  localparam logic [31:0] MISSING_SOF = 32'h10;
  localparam logic [31:0] SIZE_ERROR  = 32'h20;

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address)
      12'h000: return 32'h1;
      12'h001: return 32'h1;
      12'h002: return 32'h0438_0780;
      12'h004: return 32'h0000_4000;
      12'h005: return 32'hFC24_24FC;
      12'h006: return 32'h0000_4000;
      12'h007: return 32'hFC24_24FC;
      12'h008: return 32'd256;
      12'h009: return 32'd4096;
      12'h00A: return 32'd32768;
      12'h00B: return 32'd64;
      12'h00C: return 32'h0F0B_0703;
      12'h00D: return 32'h1F1B_1713;
      12'h00E: return 32'h2F2B_2723;
      12'h00F: return 32'h3F3B_3733;
      default: return 32'h0;
    endcase
  endfunction

  // Writable bits of each register, as read back after writing all ones.
  function automatic logic [31:0] write_mask(input logic [11:0] address);
    case (address)
      12'h000: return 32'h1;
      12'h004, 12'h005, 12'h006, 12'h007: return 32'hFFFF_FFFF;
      12'h008, 12'h009, 12'h00A: return 32'h001F_FFFF;
      12'h00B: return 32'h0000_00FF;
      12'h00C, 12'h00D, 12'h00E, 12'h00F: return 32'h3F3F_3F3F;
      default: return 32'h0;
    endcase
  endfunction

  // CASE DATA
  logic [31:0] info      [0:15];
  logic [43:0] regs_a    [0:12];
  logic [43:0] regs_b    [0:12];
  logic [43:0] regs_flat [0:63];     // 13 writes for each frame of the flat case
  logic [31:0] kernels_a [0:2047];
  logic [31:0] kernels_b [0:2047];
  logic [7:0]  entries   [0:255];
  logic [11:0] stream    [0:8191];
  logic [9:0]  expected  [0:32767];

  string test_name = "";
  int    width;
  int    height;
  int    frame_pixels;             // output pixels in one frame

  task automatic read_case(input string name);
    string base = {"tests/cases/", name};
    $readmemh({base, "_info.hex"}, info);
    $readmemh({base, "_in.hex"}, stream);
    $readmemh({base, "_out.hex"}, expected);
    width = int'(info[0]);
    height = int'(info[1]);
    frame_pixels = 4 * width * height;
    in_end = int'(info[2]);
    out_end = int'(info[3]);
    $display("case %s: %0dx%0d input, %0d stream words, %0d output pixels, %0d kernel entries",
             name, width, height, in_end, out_end, info[4]);
  endtask

  // ERRORS AND END OF RUN
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    $display("%s: %0d errors, %0d output pixels checked, %0d input pixels taken",
             test_name, errors, checked_pixels, in_total);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns = 2.0e5;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    end
  end

  // CYCLE COUNT AND RESET WINDOWS
  longint cycle = 0;
  int     pixel_reset_edges = 0;       // clk_pix edges seen with rst_pix_n low
  int     cfg_reset_edges = 0;         // clk_cfg edges seen with rst_cfg_n low
  int     pixel_reset_cfg_edges = 0;   // clk_cfg edges seen with rst_pix_n low

  always @(posedge clk_pix) begin
    cycle <= cycle + 1;
    pixel_reset_edges <= rst_pix_n ? 0 : pixel_reset_edges + 1;
  end

  always @(posedge clk_cfg) begin
    cfg_reset_edges <= rst_cfg_n ? 0 : cfg_reset_edges + 1;
    pixel_reset_cfg_edges <= rst_pix_n ? 0 : pixel_reset_cfg_edges + 1;
  end

  // A reset pin passes a two-stage synchronizer before it acts, so ports may
  // still move on the first two edges after it falls. The checks on
  // pixel_in_reset start at the fourth edge, and the reset_edge run checks
  // the third.
  wire pixel_in_reset = pixel_reset_edges >= 3;

  // Outputs are judged only once the power-on reset has acted, because a
  // netlist may start from any state.
  bit started = 1'b0;

  // INPUT SOURCE
  int  in_index = 0;                   // next stream word
  int  in_end = 0;                     // stream words to send
  int  in_total = 0;                   // pixels taken
  int  in_gap_percent = 0;
  bit  in_enable = 1'b0;
  bit  in_fire = 1'b0;
  bit  hold_off_expected = 1'b0;       // pause set and the port waiting
  int  hold_from_word = -1;            // hold_off_expected once this many words are taken
  int  delay_word = -1;                // word offered only after delay_cycles idle cycles
  int  delay_cycles = 0;
  longint first_in_cycle = -1;
  longint last_in_cycle = -1;

  always @(negedge clk_pix) begin
    if (in_fire) begin
      if (first_in_cycle < 0)
        first_in_cycle = cycle;
      last_in_cycle = cycle;
      in_index++;
      in_total++;
      if (in_index == hold_from_word)
        hold_off_expected = 1'b1;
    end

    if (pixel_in_reset && in_ready)
      fail("in_ready high during rst_pix_n");
    if (hold_off_expected && in_ready)
      fail("in_ready high while paused at a frame boundary");

    if (!in_enable || in_index >= in_end) begin
      in_valid = 1'b0;
    end else if (!(in_valid && !in_fire)) begin
      if (in_index == delay_word && delay_cycles > 0) begin
        in_valid = 1'b0;
        delay_cycles--;
      end else begin
        in_valid = $urandom_range(99) >= in_gap_percent;
        {in_sof, in_eol, in_data} = stream[in_index];
      end
    end
    in_fire = in_valid && in_ready;
  end

  // OUTPUT SINK AND CHECKER
  int  out_index = 0;                  // next expected pixel
  int  out_end = 0;
  int  out_position = 0;               // pixel number within the frame
  int  checked_pixels = 0;
  int  ready_drop_percent = 0;
  int  ready_drop_left = 0;
  bit  capture_output = 1'b0;          // take out_data as the expected pixel
  bit  ready_hold_low = 1'b0;
  bit  out_stalled = 1'b0;
  logic [11:0] out_held;
  longint first_out_cycle = -1;
  longint last_out_cycle = -1;
  longint eol_cycle [0:15];
  int  starved_cycles = 0;             // no pixel inside a frame, with out_ready high

  always @(negedge clk_pix) begin
    if (!rst_pix_n) begin
      out_stalled = 1'b0;
    end else if (out_stalled) begin
      if (out_valid !== 1'b1)
        fail($sformatf("out_valid fell before pixel %0d was taken", out_index));
      else if ({out_sof, out_eol, out_data} !== out_held)
        fail($sformatf("output pixel %0d changed while out_ready was low", out_index));
    end
    if (pixel_in_reset && out_valid === 1'b1)
      fail("out_valid high during rst_pix_n");

    if (ready_hold_low) begin
      out_ready = 1'b0;
    end else if (ready_drop_left > 0) begin
      out_ready = 1'b0;
      ready_drop_left--;
    end else if ($urandom_range(99) < ready_drop_percent) begin
      out_ready = 1'b0;
      ready_drop_left = $urandom_range(2);
    end else begin
      out_ready = 1'b1;
    end

    if (started && out_valid === 1'b1 && out_ready)
      check_pixel();
    else if (started && out_valid !== 1'b1 && out_ready && out_position != 0)
      starved_cycles++;
    out_stalled = out_valid === 1'b1 && !out_ready;
    out_held = {out_sof, out_eol, out_data};
  end

  function automatic void check_pixel();
    int  column = out_position % (2 * width);
    int  row = out_position / (2 * width);
    bit  sof = out_position == 0;
    bit  eol = column == 2 * width - 1;

    if (out_index >= out_end) begin
      fail($sformatf("extra output pixel %03h after the last expected one", out_data));
      return;
    end
    if (first_out_cycle < 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
    if (eol && row < 16)
      eol_cycle[row] = cycle;

    if (capture_output)
      expected[out_index] = out_data;
    else if (out_data !== expected[out_index])
      fail($sformatf("pixel %0d (row %0d, column %0d): out_data %03h, expected %03h",
                     out_index, row, column, out_data, expected[out_index]));
    if (out_sof !== sof)
      fail($sformatf("pixel %0d (row %0d, column %0d): out_sof %0b, expected %0b",
                     out_index, row, column, out_sof, sof));
    if (out_eol !== eol)
      fail($sformatf("pixel %0d (row %0d, column %0d): out_eol %0b, expected %0b",
                     out_index, row, column, out_eol, eol));
    checked_pixels++;
    out_index++;
    out_position = (out_position + 1) % frame_pixels;
  endfunction

  // REGISTER PORT MASTER
  bit   cfg_outstanding = 1'b0;        // presented and not yet acknowledged
  bit   cfg_outstanding_write = 1'b0;
  int   cfg_since_reset = 0;           // transactions since the last reset of either side
  logic [31:0] cfg_rdata_held = '0;

  // Checks on clk_cfg run just after the edge and the master acts after them.
  always @(posedge clk_cfg) begin
    #0.1;
    if (started && rst_cfg_n && cfg_reset_edges == 0 && cfg_ack !== 1'b1 && cfg_rdata !== cfg_rdata_held)
      fail($sformatf("cfg_rdata changed from %08h to %08h between acknowledges", cfg_rdata_held, cfg_rdata));
    cfg_rdata_held = cfg_rdata;
    if (started && cfg_ack === 1'b1) begin
      if (!cfg_req || !cfg_outstanding)
        fail($sformatf("cfg_ack without a presented request (address %03h)", cfg_addr));
      else if (cfg_outstanding_write && cfg_rdata !== 32'h0)
        fail($sformatf("cfg_rdata %08h with a write acknowledge", cfg_rdata));
      if (cfg_reset_edges > 0 || !rst_cfg_n)
        fail("cfg_ack during rst_cfg_n");
      if (pixel_reset_cfg_edges >= 4)
        fail("cfg_ack while the pixel side is in reset");
      cfg_outstanding = 1'b0;
    end
  end

  task automatic cfg_align();
    @(posedge clk_cfg);
    #0.2;
  endtask

  task automatic cfg_present(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_outstanding = 1'b1;
    cfg_outstanding_write = write;
  endtask

  // Returns in the cycle after cfg_ack, where the next request may start.
  task automatic cfg_finish(output logic [31:0] data);
    int waited = 0;
    while (cfg_ack !== 1'b1) begin
      cfg_align();
      waited++;
      if (waited > 400) begin
        fail($sformatf("no cfg_ack for address %03h in 400 cycles", cfg_addr));
        finish_run();
      end
    end
    data = cfg_rdata;
    cfg_since_reset++;
    cfg_align();
    cfg_req = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    cfg_present(write, address, wdata);
    cfg_align();
    cfg_finish(rdata);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_reset_registers(input string what);
    for (int address = 0; address < 16; address++)
      if (address != 3)
        expect_register(12'(address), reset_value(12'(address)), what);
  endtask

  // Adds a read of CONTROL so that a reset meets the handshake after an odd
  // or an even number of transactions, as asked.
  task automatic cfg_parity(input bit odd);
    logic [31:0] unused;
    if ((cfg_since_reset % 2 == 1) != odd)
      read_register(CONTROL, unused);
  endtask

  // LOADING
  task automatic load_registers(input bit set_b);
    for (int i = 0; i < 13; i++) begin
      logic [43:0] item = set_b ? regs_b[i] : regs_a[i];
      write_register(item[43:32], item[31:0]);
    end
  endtask

  task automatic check_registers(input bit set_b, input string what);
    for (int i = 0; i < 13; i++) begin
      logic [43:0] item = set_b ? regs_b[i] : regs_a[i];
      expect_register(item[43:32], item[31:0], what);
    end
  endtask

  function automatic logic [31:0] kernel_word(input bit set_b, input int entry, input int word);
    return set_b ? kernels_b[8 * entry + word] : kernels_a[8 * entry + word];
  endfunction

  task automatic write_kernel_word(input bit set_b, input int entry, input int word);
    write_register(KERNEL + 12'(8 * entry + word), kernel_word(set_b, entry, word));
  endtask

  task automatic load_entry(input bit set_b, input int entry);
    for (int word = 0; word < 8; word++)
      write_kernel_word(set_b, entry, word);
  endtask

  task automatic load_all_entries(input bit set_b);
    for (int entry = 0; entry < 256; entry++)
      load_entry(set_b, entry);
  endtask

  task automatic load_used_entries(input bit set_b);
    for (int i = 0; i < int'(info[4]); i++)
      load_entry(set_b, int'(entries[i]));
  endtask

  // PIXEL SIDE CONTROL
  task automatic pixel_cycles(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic wait_output(input int count, input int limit);
    int waited = 0;
    while (out_index < count) begin
      @(posedge clk_pix);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d output pixels after %0d cycles", out_index, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_input_sent(input int limit);
    int waited = 0;
    while (in_index < in_end) begin
      @(posedge clk_pix);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d input words taken after %0d cycles", in_index, in_end, limit));
        finish_run();
      end
    end
  endtask

  // Runs on for a while after the last pixel, so that an extra pixel shows.
  task automatic expect_quiet(input int count);
    pixel_cycles(count);
    if (out_index != out_end)
      fail($sformatf("%0d output pixels, expected %0d", out_index, out_end));
  endtask

  task automatic start_frames();
    hold_off_expected = 1'b0;
    write_register(CONTROL, 32'h0);
    in_enable = 1'b1;
  endtask

  task automatic pause_and_wait_idle(input int expect_out);
    logic [31:0] status;
    int polls = 0;
    write_register(CONTROL, 32'h1);
    do begin
      read_register(STATUS, status);
      polls++;
      if (polls > 2000) begin
        fail("STATUS.idle never set after pause");
        finish_run();
      end
    end while (!status[0]);
    if (out_index != expect_out)
      fail($sformatf("STATUS.idle read 1 with %0d of %0d output pixels delivered", out_index, expect_out));
  endtask

  task automatic power_on();
    rst_pix_n = 1'b0;
    rst_cfg_n = 1'b0;
    #53.3;
    started = 1'b1;
    rst_pix_n = 1'b1;
    #7.1;
    rst_cfg_n = 1'b1;
    cfg_since_reset = 0;
    repeat (3) cfg_align();
    hold_off_expected = 1'b1;
  endtask

  // Asserts rst_pix_n off both clock edges and clears the checker's frame
  // position once no more pixels can move.
  task automatic pixel_reset_assert();
    @(negedge clk_pix);
    #(period_ns * 0.23);
    rst_pix_n = 1'b0;
    in_enable = 1'b0;
    wait (pixel_in_reset);
    @(posedge clk_pix);
    in_index = 0;
    out_position = 0;
    hold_off_expected = 1'b1;
  endtask

  task automatic pixel_reset_release();
    @(posedge clk_cfg);
    #1.3;
    rst_pix_n = 1'b1;
    cfg_since_reset = 0;
  endtask

  // TESTS
  task automatic test_workload();
    longint span;
    longint row_sum = 0;
    longint row_cycles;
    longint frame_cycles;

    watchdog_ns = 4.0e5;
    read_case("workload");
    $readmemh("tests/cases/workload_regs.hex", regs_a);
    $readmemh("tests/cases/workload_kernels.hex", kernels_a);
    power_on();
    load_registers(1'b0);
    load_all_entries(1'b0);
    check_registers(1'b0, "workload load");
    expect_register(STATUS, IDLE, "after load");

    start_frames();
    wait_output(out_end, 200000);
    expect_quiet(200);

    // Rows 1 .. 2H-2 are taken as steady state.
    for (int row = 2; row <= 2 * height - 2; row++)
      row_sum += eol_cycle[row] - eol_cycle[row - 1];
    row_cycles = row_sum / (2 * height - 3);
    span = last_out_cycle - first_in_cycle + 1;
    frame_cycles = span + (2 * 1080 - 2 * height) * row_cycles;
    $display("workload: fill %0d cycles (first input to first output pixel)", first_out_cycle - first_in_cycle);
    $display("workload: %0d cycles per output row in steady state", row_cycles);
    $display("workload: flush %0d cycles (last input to last output pixel)", last_out_cycle - last_in_cycle);
    $display("workload: %0d cycles from first input to last output for %0d rows", span, height);
    for (int row = 1; row < 2 * height; row++)
      if (eol_cycle[row] - eol_cycle[row - 1] != 2 * width)
        fail($sformatf("output row %0d took %0d cycles with out_ready high, expected %0d",
                       row, eol_cycle[row] - eol_cycle[row - 1], 2 * width));
    $display("FIGURE frame_cycles %0d", frame_cycles);

    write_register(CONTROL, 32'h1);
    expect_register(STATUS, IDLE, "after the frame");
  endtask

  task automatic test_backpressure();
    watchdog_ns = 3.0e5;
    read_case("backpressure");
    $readmemh("tests/cases/backpressure_regs.hex", regs_a);
    $readmemh("tests/cases/backpressure_kernels.hex", kernels_a);
    power_on();
    load_registers(1'b0);
    load_all_entries(1'b0);

    in_gap_percent = 30;
    ready_drop_percent = 25;
    start_frames();
    wait_output(out_end, 40000);
    ready_drop_percent = 0;
    expect_quiet(200);
    expect_register(STATUS, 32'h0, "after the frame");
  endtask

  task automatic test_edges();
    watchdog_ns = 2.0e5;
    read_case("edges");
    $readmemh("tests/cases/edges_regs.hex", regs_a);
    $readmemh("tests/cases/edges_kernels.hex", kernels_a);
    $readmemh("tests/cases/edges_entries.hex", entries);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    // The source runs slower than the passes, so bubbles enter between them.
    in_gap_percent = 85;
    ready_drop_percent = 10;
    start_frames();
    wait_output(out_end, 60000);
    ready_drop_percent = 0;
    expect_quiet(200);
    $display("edges: %0d cycles without an output pixel inside the frames", starved_cycles);
    if (starved_cycles == 0)
      fail("the source never starved the pipeline, so no bubble was tested");
    expect_register(STATUS, 32'h0, "after the frames");
  endtask

  task automatic test_reload();
    logic [31:0] status;
    int entry;

    watchdog_ns = 4.0e5;
    read_case("reload");
    $readmemh("tests/cases/reload_a_regs.hex", regs_a);
    $readmemh("tests/cases/reload_b_regs.hex", regs_b);
    $readmemh("tests/cases/reload_a_kernels.hex", kernels_a);
    $readmemh("tests/cases/reload_b_kernels.hex", kernels_b);
    $readmemh("tests/cases/reload_a_entries.hex", entries);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    // Frame N: filter state writes while not idle. The pause is set before
    // frame N+1 is offered, so that its start-of-frame meets the pause.
    in_end = in_end / 2;
    start_frames();
    wait_output(frame_pixels / 4, 20000);
    write_register(STRENGTH_2, ~regs_a[6][31:0] & 32'h001F_FFFF);
    entry = int'(entries[0]);
    for (int word = 0; word < 8; word++)
      write_kernel_word(1'b1, entry, word);
    read_register(STATUS, status);
    if (status !== REFUSED)
      fail($sformatf("STATUS %08h after filter-state writes in a frame, expected %08h", status, REFUSED));
    expect_register(STRENGTH_2, regs_a[6][31:0], "refused write");

    // Blanking stalls around the end of frame N.
    write_register(CONTROL, 32'h1);
    in_end = 2 * in_end;
    wait_output(frame_pixels - 150, 20000);
    ready_hold_low = 1'b1;
    pixel_cycles(400);
    ready_hold_low = 1'b0;
    wait_output(frame_pixels - 3, 20000);
    ready_hold_low = 1'b1;
    fork
      begin
        pixel_cycles(600);
        ready_hold_low = 1'b0;
      end
    join_none
    pause_and_wait_idle(frame_pixels);
    hold_off_expected = 1'b1;
    if (in_index != in_end / 2)
      fail($sformatf("%0d input words taken while paused, expected %0d", in_index, in_end / 2));

    // Reload every entry and the registers, then frame N+1.
    ready_hold_low = 1'b1;
    load_registers(1'b1);
    load_all_entries(1'b1);
    check_registers(1'b1, "reload");
    write_register(STATUS, REFUSED);
    expect_register(STATUS, IDLE, "before frame N+1");
    if (in_index != in_end / 2)
      fail($sformatf("%0d input words taken while paused, expected %0d", in_index, in_end / 2));
    pixel_cycles(300);
    ready_hold_low = 1'b0;
    start_frames();
    wait_output(out_end, 20000);
    expect_quiet(200);
  endtask

  // Pixel reset in mid-frame, once with a request during it and once with a
  // request in the first clk_cfg cycle after it.
  task automatic test_reset_pix(input bit ready_low);
    logic [31:0] data;
    int reset_start = 0;

    watchdog_ns = 2.0e5;
    read_case("reset");
    $readmemh("tests/cases/reset_regs.hex", regs_a);
    $readmemh("tests/cases/reset_kernels.hex", kernels_a);
    $readmemh("tests/cases/reset_entries.hex", entries);
    $readmemh("tests/cases/reset_out.hex", expected, frame_pixels);
    $readmemh("tests/cases/reset_out.hex", expected, 2 * frame_pixels);
    out_end = 3 * frame_pixels;
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    for (int cut = 0; cut < 2; cut++) begin
      start_frames();
      wait_output(reset_start + frame_pixels * 2 / 5, 20000);
      if (ready_low) begin
        ready_hold_low = 1'b1;
        pixel_cycles(40);
      end
      cfg_parity(cut == 0);
      pixel_reset_assert();
      reset_start = reset_start + frame_pixels;
      out_index = reset_start;
      if (cut == 0) begin
        repeat (2) cfg_align();
        cfg_present(1'b0, FRAME_SIZE, 32'h0);
        repeat (5) cfg_align();
        pixel_reset_release();
        cfg_finish(data);
        if (data !== reset_value(FRAME_SIZE))
          fail($sformatf("FRAME_SIZE read during rst_pix_n gave %08h, expected the reset value", data));
      end else begin
        repeat (5) cfg_align();
        pixel_reset_release();
        cfg_align();
        cfg_access(1'b0, CONTROL, 32'h0, data);
        if (data !== 32'h1)
          fail($sformatf("CONTROL read in the first cycle after rst_pix_n gave %08h, expected 1", data));
      end
      if (ready_low) begin
        pixel_cycles(30);
        ready_hold_low = 1'b0;
      end

      // The sof pixel waits at the port until pause clears.
      in_enable = 1'b1;
      expect_reset_registers("after rst_pix_n");
      write_register(FRAME_SIZE, regs_a[0][31:0]);
      if (in_index != 0)
        fail("an input pixel was taken while paused after rst_pix_n");
    end

    start_frames();
    wait_output(out_end, 20000);
    expect_quiet(200);
  endtask

  task automatic test_reset_cfg();
    logic [31:0] data;

    watchdog_ns = 2.0e5;
    read_case("reset_cfg");
    $readmemh("tests/cases/reset_cfg_regs.hex", regs_a);
    $readmemh("tests/cases/reset_cfg_kernels.hex", kernels_a);
    $readmemh("tests/cases/reset_cfg_entries.hex", entries);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    ready_drop_percent = 30;
    in_gap_percent = 20;
    start_frames();
    wait_output(out_end / 10, 20000);

    // Cut a read in flight, present another during the reset.
    cfg_parity(1'b1);
    cfg_present(1'b0, FRAME_SIZE, 32'h0);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    cfg_outstanding = 1'b0;
    repeat (2) cfg_align();
    cfg_req = 1'b0;
    cfg_align();
    cfg_present(1'b0, PRESCALE_V1, 32'h0);
    repeat (3) cfg_align();
    #0.9;
    rst_cfg_n = 1'b1;
    cfg_since_reset = 0;
    cfg_align();
    cfg_finish(data);
    if (data !== regs_a[2][31:0])
      fail($sformatf("PRESCALE_V1 read across rst_cfg_n gave %08h, expected %08h", data, regs_a[2][31:0]));

    // Second reset with no transaction in flight, request in the first cycle after it.
    repeat (4) cfg_align();
    cfg_parity(1'b0);
    #1.1;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge clk_cfg);
    #1.7;
    rst_cfg_n = 1'b1;
    cfg_since_reset = 0;
    cfg_align();
    cfg_access(1'b0, BLEND_TABLE + 12'd3, 32'h0, data);
    if (data !== regs_a[12][31:0])
      fail($sformatf("BLEND_TABLE word 3 read after rst_cfg_n gave %08h, expected %08h", data, regs_a[12][31:0]));
    if (out_index >= out_end)
      fail("the configuration resets did not fall inside the frame");

    check_registers(1'b0, "after rst_cfg_n");
    wait_output(out_end, 40000);
    ready_drop_percent = 0;
    expect_quiet(200);
    expect_register(STATUS, 32'h0, "after the frame");
  endtask

  task automatic test_malformed();
    logic [31:0] status;

    watchdog_ns = 2.0e5;
    read_case("malformed");
    $readmemh("tests/cases/malformed_regs.hex", regs_a);
    $readmemh("tests/cases/malformed_kernels.hex", kernels_a);
    $readmemh("tests/cases/malformed_entries.hex", entries);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    // No input gaps here: a pixel right behind an early end-of-line must meet
    // the port while it fills the row.
    in_gap_percent = 0;
    ready_drop_percent = 10;
    start_frames();
    wait_input_sent(40000);
    wait_output(out_end, 40000);
    ready_drop_percent = 0;
    expect_quiet(200);

    expect_register(STATUS, LATE_EOL | EARLY_EOL | MISSING_SOF, "after malformed frames");
    write_register(STATUS, LATE_EOL | EARLY_EOL | MISSING_SOF);
    expect_register(STATUS, 32'h0, "after clearing");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] sizes [0:8];
    logic [11:0] unmapped [0:5];

    watchdog_ns = 1.0e5;
    test_name = "registers";
    power_on();
    expect_reset_registers("after power-on");

    // Every writable bit, then a pattern per register.
    for (int address = 4; address < 16; address++)
      write_register(12'(address), 32'hFFFF_FFFF);
    for (int address = 4; address < 16; address++)
      expect_register(12'(address), write_mask(12'(address)), "all ones");
    for (int address = 4; address < 16; address++) begin
      pattern = 32'h5A3C_96E1 ^ (32'(address) * 32'h0101_0101);
      write_register(12'(address), pattern);
      expect_register(12'(address), pattern & write_mask(12'(address)), "pattern");
    end
    hold_off_expected = 1'b0;
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'h0, "CONTROL");
    write_register(CONTROL, 32'hFFFF_FFFF);
    hold_off_expected = 1'b1;
    expect_register(CONTROL, 32'h1, "CONTROL");

    // Frame sizes at and beyond the limits.
    write_register(FRAME_SIZE, {5'h1F, 11'd4, 5'h1F, 11'd48});
    expect_register(FRAME_SIZE, {16'd4, 16'd48}, "smallest frame, unlisted bits set");
    write_register(FRAME_SIZE, {16'd1080, 16'd1920});
    expect_register(FRAME_SIZE, {16'd1080, 16'd1920}, "largest frame");
    write_register(FRAME_SIZE, {16'd1079, 16'd51});
    expect_register(FRAME_SIZE, {16'd1079, 16'd51}, "frame 51x1079");
    sizes = '{{16'd4, 16'd45}, {16'd4, 16'd1923}, {16'd4, 16'd49}, {16'd4, 16'd0},
              {16'd3, 16'd48}, {16'd1081, 16'd48}, {16'd0, 16'd48}, {16'd4, 16'd2046},
              {16'd2047, 16'd1920}};
    for (int i = 0; i < 9; i++) begin
      write_register(FRAME_SIZE, sizes[i]);
      expect_register(FRAME_SIZE, {16'd1079, 16'd51}, $sformatf("size %08h refused", sizes[i]));
      expect_register(STATUS, IDLE | SIZE_ERROR, $sformatf("size %08h", sizes[i]));
      write_register(STATUS, SIZE_ERROR);
      expect_register(STATUS, IDLE, "size_error cleared");
    end

    // Unmapped and kernel addresses read 0, STATUS ignores writes to idle.
    unmapped = '{12'h003, 12'h010, 12'h0FF, 12'h400, 12'h7FF, 12'h555};
    for (int i = 0; i < 6; i++) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register(KERNEL, 32'h0, "kernel address");
    expect_register(KERNEL + 12'h1A5, 32'h0, "kernel address");
    expect_register(12'hFFF, 32'h0, "kernel address");
    write_register(STATUS, 32'hFFFF_FFFE);
    expect_register(STATUS, IDLE, "STATUS after clearing every bit");

    // Clearing pause leaves idle, and a filter-state write is then refused.
    hold_off_expected = 1'b0;
    write_register(CONTROL, 32'h0);
    expect_register(STATUS, 32'h0, "pause cleared");
    write_register(COHERENCE, 32'h0000_0011);
    expect_register(COHERENCE, (32'h5A3C_96E1 ^ 32'h0B0B_0B0B) & 32'hFF, "refused COHERENCE write");
    write_register(FRAME_SIZE, {16'd4, 16'd48});
    expect_register(FRAME_SIZE, {16'd1079, 16'd51}, "refused FRAME_SIZE write");
    expect_register(STATUS, REFUSED, "refused while not idle");
    write_register(CONTROL, 32'h1);
    hold_off_expected = 1'b1;
    expect_register(STATUS, IDLE | REFUSED, "refused stays set");
    write_register(STATUS, REFUSED);
    expect_register(STATUS, IDLE, "refused cleared");
    write_register(COHERENCE, 32'h0000_0011);
    expect_register(COHERENCE, 32'h0000_0011, "COHERENCE written while idle");

    // A pixel reset brings every register back.
    pixel_reset_assert();
    repeat (4) cfg_align();
    pixel_reset_release();
    repeat (4) cfg_align();
    expect_reset_registers("after rst_pix_n");
  endtask

  // Kernel staging: a pixel reset between words 0..6 and word 7, a word for
  // another entry in between, and words out of order.
  task automatic test_staging();
    logic [31:0] status;
    int cut_entry;
    int mixed_entry;
    int reordered_entry;
    int other_entry;

    watchdog_ns = 2.0e5;
    read_case("staging");
    $readmemh("tests/cases/staging_regs.hex", regs_a);
    $readmemh("tests/cases/staging_a_kernels.hex", kernels_a);
    $readmemh("tests/cases/staging_b_kernels.hex", kernels_b);
    $readmemh("tests/cases/staging_entries.hex", entries);
    cut_entry = int'(info[5]);
    mixed_entry = int'(info[6]);
    reordered_entry = int'(info[7]);
    other_entry = int'(info[8]);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    for (int word = 0; word < 7; word++)
      write_kernel_word(1'b1, cut_entry, word);
    pixel_reset_assert();
    repeat (4) cfg_align();
    pixel_reset_release();
    repeat (2) cfg_align();
    write_kernel_word(1'b1, cut_entry, 7);
    expect_register(STATUS, IDLE | REFUSED, "word 7 after rst_pix_n");
    write_register(STATUS, REFUSED);
    load_registers(1'b0);

    for (int word = 0; word < 7; word++)
      write_kernel_word(1'b1, mixed_entry, word);
    write_kernel_word(1'b1, other_entry, 0);
    write_kernel_word(1'b1, mixed_entry, 7);
    expect_register(STATUS, IDLE | REFUSED, "word 7 after a word of another entry");
    write_register(STATUS, REFUSED);

    for (int word = 6; word >= 0; word--)
      write_kernel_word(1'b1, reordered_entry, word);
    write_kernel_word(1'b1, reordered_entry, 3);
    write_kernel_word(1'b1, reordered_entry, 7);
    expect_register(STATUS, IDLE, "word 7 after words 6..0");

    in_gap_percent = 10;
    ready_drop_percent = 10;
    start_frames();
    wait_output(out_end, 20000);
    ready_drop_percent = 0;
    expect_quiet(200);
  endtask

  // Flat windows: one frame for each register set, with a pause and a
  // register load between frames and the kernels loaded once.
  task automatic test_flat();
    int frames;
    int frame_words;

    watchdog_ns = 3.0e5;
    read_case("flat");
    $readmemh("tests/cases/flat_regs.hex", regs_flat);
    $readmemh("tests/cases/flat_kernels.hex", kernels_a);
    frames = int'(info[5]);
    frame_words = in_end / frames;
    if (frames < 1 || frames > 4 || frames * frame_pixels != out_end)
      fail($sformatf("flat case: %0d frames do not give %0d output pixels", frames, out_end));
    power_on();
    load_all_entries(1'b0);

    in_gap_percent = 10;
    ready_drop_percent = 10;
    for (int frame = 0; frame < frames; frame++) begin
      for (int i = 0; i < 13; i++)
        regs_a[i] = regs_flat[13 * frame + i];
      load_registers(1'b0);
      check_registers(1'b0, $sformatf("flat frame %0d", frame));
      in_end = (frame + 1) * frame_words;
      start_frames();
      wait_output((frame + 1) * frame_pixels, 20000);
      pause_and_wait_idle((frame + 1) * frame_pixels);
      hold_off_expected = 1'b1;
    end
    ready_drop_percent = 0;
    expect_quiet(200);
    expect_register(STATUS, IDLE, "after the flat frames");
  endtask

  // PAUSE AT THE FRAME BOUNDARY
  task automatic new_frames(input int words, input int pixels);
    in_index = 0;
    in_end = words;
    out_index = 0;
    out_position = 0;
    out_end = pixels;
  endtask

  // The pixel side samples a read at least two clk_cfg periods before
  // read_register returns, so an idle read must also come well after the
  // last output pixel. Six pixel cycles are checked.
  task automatic poll_idle(input int expect_out, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (!status[0] && polls < 300);
    if (!status[0])
      fail($sformatf("%s: STATUS.idle not set after %0d reads", what, polls));
    else if (out_index != expect_out)
      fail($sformatf("%s: STATUS.idle read 1 with %0d of %0d output pixels delivered",
                     what, out_index, expect_out));
    else if (cycle - last_out_cycle < 6)
      fail($sformatf("%s: STATUS.idle read 1 %0d cycles after the last output pixel",
                     what, cycle - last_out_cycle));
  endtask

  // The forked processes below read module copies of their task's
  // arguments, because Verilator loses automatic arguments inside a
  // fork ... join_none.
  int stall_from_word = -1;
  int stall_length = 0;
  int sof_offset = 0;

  // Holds out_ready low for cycles from the given input word on.
  task automatic stall_output(input int word, input int cycles);
    stall_from_word = word;
    stall_length = cycles;
    fork
      begin
        wait (in_index >= stall_from_word);
        ready_hold_low = 1'b1;
        pixel_cycles(stall_length);
        ready_hold_low = 1'b0;
      end
    join_none
  endtask

  // Frame A has pause written in its row 1, and frame B follows it on the
  // source, offered from delay cycles after the pixel that ends A. With
  // stall_word set, out_ready is held low for stall_cycles from that input
  // word on.
  task automatic pause_at_boundary(input string what, input int a_words, input int delay,
                                   input int stall_word, input int stall_cycles, input bit long_wait);
    logic [31:0] status;
    int quiet;

    new_frames(a_words + width * height, 2 * frame_pixels);
    hold_from_word = a_words;
    delay_word = a_words;
    delay_cycles = delay;
    if (stall_word >= 0)
      stall_output(stall_word, stall_cycles);
    start_frames();

    wait (in_index >= width / 2);
    cfg_align();
    write_register(CONTROL, 32'h1);
    if (in_index < width || in_index >= 2 * width)
      fail($sformatf("%s: pause acknowledged at input word %0d, outside row 1 of frame A", what, in_index));

    // A finishes and B waits at the port.
    poll_idle(frame_pixels, what);
    if (in_index != a_words)
      fail($sformatf("%s: %0d input words taken while paused, expected %0d", what, in_index, a_words));
    for (int i = 0; i < (long_wait ? 2 : 1); i++) begin
      quiet = i == 0 ? 100 : 3000;
      pixel_cycles(quiet);
      read_register(STATUS, status);
      if (!status[0] || in_index != a_words || out_index != frame_pixels)
        fail($sformatf("%s: STATUS %08h with %0d input words and %0d output pixels after %0d more cycles",
                       what, status, in_index, out_index, quiet));
    end

    // B from its start-of-frame once pause is cleared.
    hold_from_word = -1;
    start_frames();
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, what);
    if (in_index != in_end)
      fail($sformatf("%s: %0d of %0d input words taken", what, in_index, in_end));
  endtask

  // Two frames back to back with pause clear. The output stalls from
  // stall_word on, so the second start-of-frame can wait in the port behind
  // the last pixel of the first frame.
  task automatic frames_back_to_back(input string what, input int stall_word, input int stall_cycles);
    new_frames(2 * width * height, 2 * frame_pixels);
    stall_output(stall_word, stall_cycles);
    start_frames();
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, what);
  endtask

  // pause is written while the source starts to offer a start-of-frame
  // offset cycles after the request. A start-of-frame that the port takes
  // starts a frame that finishes with pause set, and one that it does not
  // take waits until pause is cleared.
  task automatic pause_meets_sof(input int offset, output bit taken);
    string what = $sformatf("start-of-frame %0d cycles after the pause request", offset);

    in_enable = 1'b0;
    new_frames(width * height, frame_pixels);
    hold_off_expected = 1'b0;
    hold_from_word = in_end;
    write_register(CONTROL, 32'h0);
    cfg_align();
    sof_offset = offset;
    fork
      begin
        pixel_cycles(sof_offset);
        in_enable = 1'b1;
      end
    join_none
    write_register(CONTROL, 32'h1);
    wait (in_enable);
    taken = in_index > 0;
    hold_off_expected = !taken;

    if (taken) begin
      poll_idle(frame_pixels, what);
      if (in_index != in_end || out_index != out_end)
        fail($sformatf("%s: frame not finished with pause set, %0d input words and %0d output pixels",
                       what, in_index, out_index));
    end else begin
      poll_idle(0, what);
      if (in_index != 0)
        fail($sformatf("%s: %0d input words taken while paused", what, in_index));
    end

    // A frame left over is taken once pause is cleared.
    hold_from_word = -1;
    if (out_index != out_end) begin
      start_frames();
      wait_output(out_end, 20000);
      write_register(CONTROL, 32'h1);
      poll_idle(out_end, what);
    end
  endtask

  task automatic test_pause_boundary();
    int a_words;
    int early_column = 30;
    bit taken;
    int trials = 0;
    int taken_count = 0;

    watchdog_ns = 3.0e5;
    read_case("reset");
    $readmemh("tests/cases/reset_regs.hex", regs_a);
    $readmemh("tests/cases/reset_kernels.hex", kernels_a);
    $readmemh("tests/cases/reset_entries.hex", entries);
    $readmemh("tests/cases/reset_in.hex", stream, width * height);
    $readmemh("tests/cases/reset_out.hex", expected, frame_pixels);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    // The next frame offered right after the last pixel.
    pause_at_boundary("frame end", width * height, 0, -1, 0, 1'b1);

    // Pause written across a start-of-frame.
    for (int offset = 6; offset <= 22; offset++) begin
      pause_meets_sof(offset, taken);
      trials++;
      taken_count += taken;
    end
    $display("pause_boundary: start-of-frame taken in %0d of %0d trials across the pause write",
             taken_count, trials);
    if (taken_count == 0 || taken_count == trials)
      fail("the start-of-frame trials did not straddle the pause write");

    // Row 0 of A ends at its start-of-frame pixel and row 3 at column 30.
    // A's padded output is taken from a first pass without pause, since no
    // case holds such a frame.
    a_words = 2 * width + early_column + 2;
    $readmemh("tests/cases/reset_in.hex", stream);
    stream[0][10] = 1'b1;
    for (int i = 1; i < a_words; i++)
      stream[i] = stream[i + width - 1];
    stream[a_words - 1][10] = 1'b1;
    new_frames(a_words, frame_pixels);
    capture_output = 1'b1;
    start_frames();
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, "early end of line, first pass");
    capture_output = 1'b0;
    $readmemh("tests/cases/reset_in.hex", stream, a_words);
    pause_at_boundary("early end of line", a_words, 0, -1, 0, 1'b1);
    expect_register(STATUS, IDLE | EARLY_EOL, "after the early end of line");
    write_register(STATUS, EARLY_EOL);

    // A 4-row frame is stored whole before its first pass reads the input
    // lines, so only a taller frame makes the port wait for room at its last
    // pixel. Frame 1 of the flat case (reset thresholds) is sent twice.
    in_enable = 1'b0;
    read_case("flat");
    $readmemh("tests/cases/flat_regs.hex", regs_flat);
    $readmemh("tests/cases/flat_kernels.hex", kernels_a);
    frame_pixels = 4 * width * height;
    for (int i = 0; i < width * height; i++) begin
      stream[i] = stream[width * height + i];
      stream[width * height + i] = stream[i];
    end
    for (int i = 0; i < frame_pixels; i++) begin
      expected[i] = expected[frame_pixels + i];
      expected[frame_pixels + i] = expected[i];
    end
    for (int i = 0; i < 13; i++)
      regs_a[i] = regs_flat[13 + i];
    load_registers(1'b0);
    load_all_entries(1'b0);

    // The output stalls for 100 cycles from one of columns 44 to 47 of the
    // last row.
    pause_at_boundary("stalled, next frame at once", width * height, 0, width * height - 4, 100, 1'b0);
    for (int column = 44; column < 48; column++)
      pause_at_boundary($sformatf("stalled from column %0d, next frame 13 cycles later", column),
                        width * height, 13, width * (height - 1) + column, 100, 1'b0);
    frames_back_to_back("stalled, pause clear", width * height - 4, 100);
  endtask

  // RESET EDGES
  // The values that a rising edge acts on are sampled just after the falling
  // edge before it. Edge n counts the rising edges of the domain's clock
  // after its reset pin falls.
  task automatic pixel_reset_trial(input int length, input real phase_fall, input real phase_rise,
                                   inout int moved_count);
    logic [31:0] data;
    int waited = 0;
    bit moved = 1'b1;
    string what = $sformatf("rst_pix_n low for %0d edges", length);

    new_frames(2 * width * height, 2 * frame_pixels);
    start_frames();
    wait_output(frame_pixels / 2, 20000);
    do begin
      @(negedge clk_pix);
      #0.05;
      waited++;
    end while (!(in_valid && in_ready === 1'b1 && out_valid === 1'b1 && out_ready) && waited < 2000);
    if (waited >= 2000)
      fail($sformatf("%s: the streams never moved together", what));
    @(posedge clk_pix);

    fork
      begin
        #(phase_fall * period_ns);
        rst_pix_n = 1'b0;
        repeat (length) @(posedge clk_pix);
        #(phase_rise * period_ns);
        rst_pix_n = 1'b1;
        cfg_since_reset = 0;
      end
      begin
        for (int number = 1; number <= length + 3; number++) begin
          @(negedge clk_pix);
          #0.05;
          if (number <= 2) begin
            moved &= in_valid && in_ready === 1'b1 && out_valid === 1'b1 && out_ready;
          end else begin
            if (in_ready !== 1'b0)
              fail($sformatf("%s: in_ready %b at edge %0d after the pin fell", what, in_ready, number));
            if (out_valid !== 1'b0)
              fail($sformatf("%s: out_valid %b at edge %0d after the pin fell", what, out_valid, number));
          end
        end
      end
      begin
        // Request in the first clk_cfg cycle after the pin rises.
        @(posedge rst_pix_n);
        cfg_align();
        cfg_present(1'b1, FRAME_SIZE, {16'(height), 16'(width)});
        cfg_align();
        cfg_finish(data);
      end
    join
    moved_count += moved;

    // The cut frame is lost, and the block works again.
    in_enable = 1'b0;
    @(negedge clk_pix);
    #0.05;
    new_frames(2 * width * height, 2 * frame_pixels);
    hold_off_expected = 1'b1;
    expect_register(FRAME_SIZE, {16'(height), 16'(width)}, what);
    expect_register(STATUS, IDLE, what);
    start_frames();
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, what);
  endtask

  // Edges of clk_cfg from a request to the one that loads its cfg_ack.
  task automatic cfg_latency(output int edges);
    logic [31:0] data;
    repeat (4) cfg_align();
    cfg_present(1'b0, CONTROL, 32'h0);
    edges = 0;
    do begin
      cfg_align();
      edges++;
    end while (cfg_ack !== 1'b1 && edges < 40);
    cfg_finish(data);
  endtask

  // A configuration reset cuts a read whose cfg_ack is due at edge due after
  // the pin falls. A request in the first cycle after the reset reads
  // PRESCALE_V1, or writes word 7 of a staged kernel entry.
  task automatic cfg_reset_trial(input int due, input int length, input real phase_fall,
                                 input real phase_rise, input bit commit);
    logic [31:0] data;
    int latency;
    int entry = int'(entries[0]);
    string what = $sformatf("rst_cfg_n low for %0d edges, acknowledge due at edge %0d", length, due);

    cfg_latency(latency);
    repeat (4) cfg_align();
    cfg_present(1'b0, FRAME_SIZE, 32'h0);
    fork
      begin
        repeat (latency - due) @(posedge clk_cfg);
        #(phase_fall * 5.0);
        rst_cfg_n = 1'b0;
        cfg_outstanding = 1'b0;
        repeat (length) @(posedge clk_cfg);
        #(phase_rise * 5.0);
        rst_cfg_n = 1'b1;
        cfg_since_reset = 0;
      end
      begin
        @(negedge rst_cfg_n);
        @(posedge clk_cfg);
        for (int number = 3; number <= length + 3; number++) begin
          @(posedge clk_cfg);
          #0.15;
          if (cfg_ack !== 1'b0)
            fail($sformatf("%s: cfg_ack %b at edge %0d after the pin fell", what, cfg_ack, number));
        end
      end
      begin
        @(negedge rst_cfg_n);
        cfg_align();
        cfg_req = 1'b0;
        @(posedge rst_cfg_n);
        cfg_align();
        if (commit)
          cfg_present(1'b1, KERNEL + 12'(8 * entry + 7), kernel_word(1'b0, entry, 7));
        else
          cfg_present(1'b0, PRESCALE_V1, 32'h0);
        cfg_align();
        cfg_finish(data);
        if (!commit && data !== reset_value(PRESCALE_V1))
          fail($sformatf("%s: PRESCALE_V1 read after the reset gave %08h", what, data));
      end
    join
  endtask

  task automatic test_reset_edge();
    int moved_count = 0;
    int entry;

    watchdog_ns = 3.0e5;
    read_case("reset");
    $readmemh("tests/cases/reset_regs.hex", regs_a);
    $readmemh("tests/cases/reset_kernels.hex", kernels_a);
    $readmemh("tests/cases/reset_entries.hex", entries);
    $readmemh("tests/cases/reset_in.hex", stream, width * height);
    $readmemh("tests/cases/reset_out.hex", expected, frame_pixels);
    power_on();
    load_registers(1'b0);
    load_used_entries(1'b0);

    pixel_reset_trial(3, 0.36, 0.55, moved_count);
    pixel_reset_trial(5, 0.50, 0.42, moved_count);
    pixel_reset_trial(8, 0.62, 0.64, moved_count);
    pixel_reset_trial(12, 0.45, 0.35, moved_count);
    $display("reset_edge: both streams moved at the first two edges of %0d of 4 pixel resets", moved_count);
    if (moved_count == 0)
      fail("no pixel reset met both streams moving, so its first edges were not tested");

    // Configuration resets in mid-frame.
    new_frames(2 * width * height, 2 * frame_pixels);
    start_frames();
    wait_output(frame_pixels / 4, 20000);
    cfg_reset_trial(2, 3, 0.50, 0.40, 1'b0);
    cfg_reset_trial(3, 7, 0.42, 0.58, 1'b0);
    cfg_reset_trial(2, 12, 0.58, 0.46, 1'b0);
    if (out_index >= out_end)
      fail("the configuration resets did not fall inside the frames");
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, "after rst_cfg_n");

    // Word 7 right after a configuration reset commits once, so the second
    // execution that would set refused does not happen.
    entry = int'(entries[0]);
    for (int word = 0; word < 7; word++)
      write_kernel_word(1'b0, entry, word);
    cfg_reset_trial(2, 4, 0.50, 0.50, 1'b1);
    expect_register(STATUS, IDLE, "kernel word 7 in the first cycle after rst_cfg_n");
    new_frames(2 * width * height, 2 * frame_pixels);
    start_frames();
    wait_output(out_end, 20000);
    write_register(CONTROL, 32'h1);
    poll_idle(out_end, "after the kernel commit");
  endtask

  // MAIN
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, clk_pix period %0.5f ns", test_name, period_ns);

    case (test_name)
      "workload":             test_workload();
      "backpressure":         test_backpressure();
      "edges":                test_edges();
      "reload":               test_reload();
      "reset_pix_ready_low":  test_reset_pix(1'b1);
      "reset_pix_ready_high": test_reset_pix(1'b0);
      "reset_cfg":            test_reset_cfg();
      "malformed":            test_malformed();
      "registers":            test_registers();
      "staging":              test_staging();
      "flat":                 test_flat();
      "pause_boundary":       test_pause_boundary();
      "reset_edge":           test_reset_edge();
      default:                fail($sformatf("unknown test %s", test_name));
    endcase
    if (checked_pixels == 0 && test_name != "registers")
      fail("no output pixel was checked");
    finish_run();
  end

endmodule
