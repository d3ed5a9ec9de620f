// Register port on clk_cfg, its crossing to clk_pix, and the pixel-side registers.
module sr_cfg (
  input  logic         clk_cfg,
  input  logic         rst_cfg,
  input  logic         clk_pix,
  input  logic         rst_pix,
  input  logic         scan_en,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         pause,
  output logic [10:0]  frame_width,
  output logic [10:0]  frame_height,
  output logic [31:0]  prescale_v0,
  output logic [31:0]  prescale_v1,
  output logic [31:0]  prescale_h0,
  output logic [31:0]  prescale_h1,
  output logic [20:0]  strength_1,
  output logic [20:0]  strength_2,
  output logic [20:0]  strength_3,
  output logic [7:0]   coherence,
  output logic [95:0]  blend_table,
  output logic         kernel_write,
  output logic [7:0]   kernel_write_addr,
  output logic [255:0] kernel_write_data,
  input  logic         input_waiting,
  input  logic         frame_started,
  input  logic         frame_done,
  input  logic         missing_sof,
  input  logic         early_eol,
  input  logic         late_eol
);

  // ADDRESSES
  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h001;
  localparam logic [11:0] ADDR_FRAME_SIZE  = 12'h002;
  localparam logic [11:0] ADDR_PRESCALE_V0 = 12'h004;
  localparam logic [11:0] ADDR_PRESCALE_V1 = 12'h005;
  localparam logic [11:0] ADDR_PRESCALE_H0 = 12'h006;
  localparam logic [11:0] ADDR_PRESCALE_H1 = 12'h007;
  localparam logic [11:0] ADDR_STRENGTH_1  = 12'h008;
  localparam logic [11:0] ADDR_STRENGTH_2  = 12'h009;
  localparam logic [11:0] ADDR_STRENGTH_3  = 12'h00A;
  localparam logic [11:0] ADDR_COHERENCE   = 12'h00B;
  localparam logic [11:0] ADDR_BLEND_0     = 12'h00C;
  localparam logic [11:0] ADDR_BLEND_1     = 12'h00D;
  localparam logic [11:0] ADDR_BLEND_2     = 12'h00E;
  localparam logic [11:0] ADDR_BLEND_3     = 12'h00F;

  // RESET VALUES
  localparam logic [10:0] WIDTH_RESET            = 11'd1920;
  localparam logic [10:0] HEIGHT_RESET           = 11'd1080;
  localparam logic [31:0] PRESCALE_PHASE_0_RESET = 32'h0000_4000;
  localparam logic [31:0] PRESCALE_PHASE_1_RESET = 32'hFC24_24FC;
  localparam logic [20:0] STRENGTH_1_RESET       = 21'd256;
  localparam logic [20:0] STRENGTH_2_RESET       = 21'd4096;
  localparam logic [20:0] STRENGTH_3_RESET       = 21'd32768;
  localparam logic [7:0]  COHERENCE_RESET        = 8'd64;
  localparam logic [95:0] BLEND_TABLE_RESET      = 96'hFFBD_F3BE_B9E3_7DB5_D33C_B1C3;  // entry i is 4i + 3

  // CONFIGURATION SIDE
  logic        cfg_req_q;
  logic        cfg_write_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        handshake_req;
  logic        ack_pulse;
  logic [1:0]  request_history;  // handshake_req at the last two edges
  logic        settled;
  logic        handshake_ack_sync;
  logic        armed_sync;
  logic        take;
  logic        finish;
  logic        withdraw;

  // PIXEL SIDE
  logic        handshake_req_sync;
  logic        handshake_ack;
  logic        armed;
  logic        access;
  logic        write_access;
  logic [31:0] pixel_rdata;  // held read data, stable while handshake_ack is high
  logic [31:0] register_value;
  logic [31:0] blend_read [4];
  logic [1:0]  frames_in_flight;
  logic        idle;
  logic [4:0]  status_sticky;  // size_error, missing_sof, early_eol, late_eol, refused
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic        filter_address;
  logic        filter_write;
  logic        filter_apply;
  logic        size_apply;
  logic [10:0] new_width;
  logic [10:0] new_height;
  logic [4:0]  width_digit_sum;
  logic        width_ok;
  logic        height_ok;
  logic        size_ok;
  logic        blend_apply;
  logic        kernel_apply;
  logic [2:0]  kernel_word;
  logic [7:0]  kernel_entry;
  logic [6:0]  word_bit;
  logic        stage_apply;
  logic        commit_apply;
  logic        same_entry;
  logic [6:0]  staged_valid;
  logic        commit_ok;

  // PIN REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_req_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;
    end
  end

  always_ff @(posedge clk_cfg) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // HANDSHAKE, CONFIGURATION SIDE
  // The synchronized flags are looked at only once the request has been high
  // for two edges, because earlier samples predate it. A stale armed 0 from a
  // pixel reset would otherwise withdraw a request that the pixel side, armed
  // again just before the request reached it, goes on to carry out. A new
  // request likewise waits for two low edges, so that the captured cfg_req is
  // newer than the last cfg_ack even if a pixel reset drops the acknowledge
  // as cfg_ack goes out.
  assign take     = !handshake_req && request_history == 2'd0 && cfg_req_q && armed_sync && !handshake_ack_sync;
  assign settled  = handshake_req && request_history[1];
  assign finish   = settled && handshake_ack_sync;
  assign withdraw = settled && !handshake_ack_sync && !armed_sync;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      handshake_req <= 1'b0;
    end else if (take) begin
      handshake_req <= 1'b1;
    end else if (finish || withdraw) begin
      handshake_req <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      request_history <= '0;
    end else begin
      request_history <= {request_history[0], handshake_req};
    end
  end

  // The held fields have no reset, because the pixel side may still act on
  // them for a few of its cycles after a configuration reset drops the request.
  always_ff @(posedge clk_cfg) begin
    if (take) begin
      hold_write <= cfg_write_q;
      hold_addr  <= cfg_addr_q;
      hold_wdata <= cfg_wdata_q;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= finish;
    end
  end

  // The synchronized reset takes cfg_ack low from the edge after it rises,
  // so that no transaction ends at the first edge at which the port is reset.
  assign cfg_ack = ack_pulse & ~rst_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      cfg_rdata <= '0;
    end else if (finish) begin
      cfg_rdata <= pixel_rdata;
    end
  end

  // CROSSINGS
  sr_sync u_request_sync (
    .clk (clk_pix),
    .d   (handshake_req),
    .q   (handshake_req_sync)
  );

  sr_sync u_ack_sync (
    .clk (clk_cfg),
    .d   (handshake_ack),
    .q   (handshake_ack_sync)
  );

  sr_sync u_armed_sync (
    .clk (clk_cfg),
    .d   (armed),
    .q   (armed_sync)
  );

  // HANDSHAKE, PIXEL SIDE
  // A request that was high across a pixel reset is not armed until it has
  // been seen low, so only a freshly raised request is carried out.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      armed <= 1'b0;
    end else if (!handshake_req_sync) begin
      armed <= 1'b1;
    end
  end

  assign access       = armed && handshake_req_sync && !handshake_ack;
  assign write_access = access && hold_write;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      handshake_ack <= 1'b0;
    end else if (access) begin
      handshake_ack <= 1'b1;
    end else if (!handshake_req_sync) begin
      handshake_ack <= 1'b0;
    end
  end

  // The read data has no reset, so that a pixel reset cannot change it while
  // the configuration side may be taking it.
  always_ff @(posedge clk_pix) begin
    if (access) begin
      pixel_rdata <= hold_write ? '0 : register_value;
    end
  end

  // IDLE
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      frames_in_flight <= '0;
    end else if (frame_started && !frame_done) begin
      frames_in_flight <= frames_in_flight + 2'd1;
    end else if (frame_done && !frame_started) begin
      frames_in_flight <= frames_in_flight - 2'd1;
    end
  end

  assign idle = pause && input_waiting && frames_in_flight == 2'd0;

  // WRITE DECODE
  assign filter_address = hold_addr == ADDR_FRAME_SIZE
                       || (hold_addr[11:4] == 8'd0 && hold_addr[3:2] != 2'd0)
                       || hold_addr[11];
  assign filter_write   = write_access && filter_address;
  assign filter_apply   = filter_write && idle;
  assign size_apply     = filter_apply && hold_addr == ADDR_FRAME_SIZE;
  assign blend_apply    = filter_apply && hold_addr[11:2] == ADDR_BLEND_0[11:2];
  assign kernel_apply   = filter_apply && hold_addr[11];

  // FRAME SIZE CHECK
  // 4^k is 1 mod 3, so the sum of the base-4 digits of the width has the
  // width's remainder and needs only a 5-bit modulus.
  assign new_width       = hold_wdata[10:0];
  assign new_height      = hold_wdata[26:16];
  assign width_digit_sum = 5'(new_width[1:0])
                         + 5'(new_width[3:2])
                         + 5'(new_width[5:4])
                         + 5'(new_width[7:6])
                         + 5'(new_width[9:8])
                         + 5'(new_width[10]);
  assign width_ok        = width_digit_sum % 5'd3 == 5'd0 && new_width >= 11'd48 && new_width <= 11'd1920;
  assign height_ok       = new_height >= 11'd4 && new_height <= 11'd1080;
  assign size_ok         = width_ok && height_ok;

  // KERNEL STAGING
  assign kernel_word  = hold_addr[2:0];
  assign kernel_entry = hold_addr[10:3];
  assign word_bit     = 7'd1 << kernel_word;
  assign stage_apply  = kernel_apply && kernel_word != 3'd7;
  assign commit_apply = kernel_apply && kernel_word == 3'd7;
  assign same_entry   = kernel_entry == kernel_write_addr;
  assign commit_ok    = same_entry && &staged_valid;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      staged_valid <= '0;
    end else if (commit_apply) begin
      staged_valid <= '0;
    end else if (stage_apply && same_entry) begin
      staged_valid <= staged_valid | word_bit;
    end else if (stage_apply) begin
      staged_valid <= word_bit;
    end
  end

  // kernel_write_addr is also the staged entry number.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      kernel_write_addr <= '0;
    end else if (stage_apply) begin
      kernel_write_addr <= kernel_entry;
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int k = 0; k < 8; k++) begin
      if (kernel_apply && kernel_word == 3'(k)) begin
        kernel_write_data[32 * k +: 32] <= hold_wdata;
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      kernel_write <= 1'b0;
    end else begin
      kernel_write <= commit_apply && commit_ok;
    end
  end

  // STATUS
  // A bit set by the block in the cycle that software clears it stays set.
  assign status_set[0] = (filter_write && !idle) || (commit_apply && !commit_ok);
  assign status_set[1] = late_eol;
  assign status_set[2] = early_eol;
  assign status_set[3] = missing_sof;
  assign status_set[4] = size_apply && !size_ok;

  assign status_clear = write_access && hold_addr == ADDR_STATUS ? hold_wdata[5:1] : 5'd0;

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // CONTROL AND FILTER STATE
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      pause <= 1'b1;
    end else if (write_access && hold_addr == ADDR_CONTROL) begin
      pause <= hold_wdata[0];
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      frame_width  <= WIDTH_RESET;
      frame_height <= HEIGHT_RESET;
    end else if (size_apply && size_ok) begin
      frame_width  <= new_width;
      frame_height <= new_height;
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      prescale_v0 <= PRESCALE_PHASE_0_RESET;
      prescale_v1 <= PRESCALE_PHASE_1_RESET;
      prescale_h0 <= PRESCALE_PHASE_0_RESET;
      prescale_h1 <= PRESCALE_PHASE_1_RESET;
    end else if (filter_apply) begin
      if (hold_addr == ADDR_PRESCALE_V0) begin
        prescale_v0 <= hold_wdata;
      end
      if (hold_addr == ADDR_PRESCALE_V1) begin
        prescale_v1 <= hold_wdata;
      end
      if (hold_addr == ADDR_PRESCALE_H0) begin
        prescale_h0 <= hold_wdata;
      end
      if (hold_addr == ADDR_PRESCALE_H1) begin
        prescale_h1 <= hold_wdata;
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      strength_1 <= STRENGTH_1_RESET;
      strength_2 <= STRENGTH_2_RESET;
      strength_3 <= STRENGTH_3_RESET;
      coherence  <= COHERENCE_RESET;
    end else if (filter_apply) begin
      if (hold_addr == ADDR_STRENGTH_1) begin
        strength_1 <= hold_wdata[20:0];
      end
      if (hold_addr == ADDR_STRENGTH_2) begin
        strength_2 <= hold_wdata[20:0];
      end
      if (hold_addr == ADDR_STRENGTH_3) begin
        strength_3 <= hold_wdata[20:0];
      end
      if (hold_addr == ADDR_COHERENCE) begin
        coherence <= hold_wdata[7:0];
      end
    end
  end

  // Entry 4n + j of word n sits in bits 8j + 5 .. 8j.
  always_ff @(posedge clk_pix) begin
    if (rst_pix) begin
      blend_table <= BLEND_TABLE_RESET;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (blend_apply && hold_addr[1:0] == 2'(n)) begin
          for (int j = 0; j < 4; j++) begin
            blend_table[24 * n + 6 * j +: 6] <= hold_wdata[8 * j +: 6];
          end
        end
      end
    end
  end

  // READ MUX
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      blend_read[n] = '0;
      for (int j = 0; j < 4; j++) begin
        blend_read[n][8 * j +: 6] = blend_table[24 * n + 6 * j +: 6];
      end
    end
  end

  always_comb begin
    register_value = '0;
    case (hold_addr)
      ADDR_CONTROL:     register_value[0]   = pause;
      ADDR_STATUS:      register_value[5:0] = {status_sticky, idle};
      ADDR_FRAME_SIZE:  register_value      = {5'd0, frame_height, 5'd0, frame_width};
      ADDR_PRESCALE_V0: register_value      = prescale_v0;
      ADDR_PRESCALE_V1: register_value      = prescale_v1;
      ADDR_PRESCALE_H0: register_value      = prescale_h0;
      ADDR_PRESCALE_H1: register_value      = prescale_h1;
      ADDR_STRENGTH_1:  register_value      = {11'd0, strength_1};
      ADDR_STRENGTH_2:  register_value      = {11'd0, strength_2};
      ADDR_STRENGTH_3:  register_value      = {11'd0, strength_3};
      ADDR_COHERENCE:   register_value      = {24'd0, coherence};
      ADDR_BLEND_0:     register_value      = blend_read[0];
      ADDR_BLEND_1:     register_value      = blend_read[1];
      ADDR_BLEND_2:     register_value      = blend_read[2];
      ADDR_BLEND_3:     register_value      = blend_read[3];
      default:          register_value      = '0;
    endcase
  end

  // ASSERTIONS
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg && cfg_ack) begin
      assert (cfg_req_q) else $error("cfg_ack without a request");
    end
    if (!rst_cfg && take) begin
      assert (!handshake_ack_sync) else $error("handshake request raised while acknowledged");
    end
  end

  always_ff @(posedge clk_pix) begin
    if (!rst_pix && access) begin
      assert (armed) else $error("access carried out while not armed");
    end
  end

endmodule
