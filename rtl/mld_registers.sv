// Control and status registers on clk
module mld_registers
  import mld_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // access from the register port
  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_addr,
  input  logic [7:0] access_wdata,
  output logic [31:0] read_value,

  // settings
  output logic enable,
  output logic adapt,
  output logic load_request,
  output logic [TILES-1:0] tile_enable,
  output logic [3:0] epoch_length,
  output logic [5:0] idle_gap,
  output logic [3:0] lms_step,
  output logic [COEF_W-1:0] post_shadow,
  output logic [WIRES*ROW_W-1:0] coef_shadow,

  // events and state
  input  logic overrun,
  input  logic bank_late,
  input  logic load_refused,
  input  logic load_busy,
  input  logic in_flight,
  input  logic block_accepted,
  input  logic block_dropped,
  input  logic [WIRES*ROW_W-1:0] master,
  input  logic [COEF_W-1:0] master_post
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_TILE_EN = 8'h01;
  localparam logic [7:0] ADDR_EPOCH_LEN = 8'h02;
  localparam logic [7:0] ADDR_IDLE_GAP = 8'h03;
  localparam logic [7:0] ADDR_POSTCURSOR = 8'h04;
  localparam logic [7:0] ADDR_LMS_STEP = 8'h05;
  localparam logic [7:0] ADDR_STATUS = 8'h06;
  localparam logic [7:0] ADDR_BLOCK_COUNT = 8'h07;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h08;
  localparam logic [7:0] ADDR_COEF = 8'h10;
  localparam logic [7:0] ADDR_MASTER = 8'h40;
  localparam logic [7:0] ADDR_MASTER_POST = 8'h64;
  localparam int COEFS = WIRES * WIRES;

  logic write_hit;
  logic ctrl_write;
  logic tile_write;
  logic epoch_write;
  logic gap_write;
  logic post_write;
  logic step_write;
  logic [2:0] status_clear;
  logic [2:0] status;
  logic [31:0] block_count;
  logic [31:0] drop_count;
  logic [3:0] epoch_written;
  logic [5:0] gap_written;
  logic ctrl_clk;
  logic tile_clk;
  logic epoch_clk;
  logic gap_clk;
  logic post_clk;
  logic step_clk;
  logic block_clk;
  logic drop_clk;

  // write decode
  assign write_hit = access & access_write;
  assign ctrl_write = write_hit & (access_addr == ADDR_CTRL);
  assign tile_write = write_hit & (access_addr == ADDR_TILE_EN);
  assign epoch_write = write_hit & (access_addr == ADDR_EPOCH_LEN);
  assign gap_write = write_hit & (access_addr == ADDR_IDLE_GAP);
  assign post_write = write_hit & (access_addr == ADDR_POSTCURSOR);
  assign step_write = write_hit & (access_addr == ADDR_LMS_STEP);
  assign status_clear = (write_hit & (access_addr == ADDR_STATUS)) ? access_wdata[2:0] : 3'd0;

  // CTRL
  mld_clock_gate ctrl_gate (
    .clk(clk),
    .enable(ctrl_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      adapt <= 1'b0;
    end else begin
      enable <= access_wdata[0];
      adapt <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
    end else begin
      load_request <= ctrl_write & access_wdata[2];
    end
  end

  // TILE_EN
  mld_clock_gate tile_gate (
    .clk(clk),
    .enable(tile_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (!rst_n) begin
      tile_enable <= '1;
    end else begin
      tile_enable <= access_wdata[TILES-1:0];
    end
  end

  // EPOCH_LEN, clamped to 7 to 12
  always_comb begin
    epoch_written = access_wdata[3:0];
    if (access_wdata[3:0] < 4'd7) begin
      epoch_written = 4'd7;
    end
    if (access_wdata[3:0] > 4'd12) begin
      epoch_written = 4'd12;
    end
  end

  mld_clock_gate epoch_gate (
    .clk(clk),
    .enable(epoch_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch_length <= 4'd7;
    end else begin
      epoch_length <= epoch_written;
    end
  end

  // IDLE_GAP, clamped to 2 to 32
  always_comb begin
    gap_written = access_wdata[5:0];
    if (access_wdata[5:0] < 6'd2) begin
      gap_written = 6'd2;
    end
    if (access_wdata[5:0] > 6'd32) begin
      gap_written = 6'd32;
    end
  end

  mld_clock_gate gap_gate (
    .clk(clk),
    .enable(gap_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(gap_clk)
  );

  always_ff @(posedge gap_clk) begin
    if (!rst_n) begin
      idle_gap <= 6'd8;
    end else begin
      idle_gap <= gap_written;
    end
  end

  // POSTCURSOR shadow
  mld_clock_gate post_gate (
    .clk(clk),
    .enable(post_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(post_clk)
  );

  always_ff @(posedge post_clk) begin
    if (!rst_n) begin
      post_shadow <= '0;
    end else begin
      post_shadow <= access_wdata[COEF_W-1:0];
    end
  end

  // LMS_STEP
  mld_clock_gate step_gate (
    .clk(clk),
    .enable(step_write | !rst_n),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!rst_n) begin
      lms_step <= 4'd10;
    end else begin
      lms_step <= access_wdata[3:0];
    end
  end

  // STATUS flags, a new event wins over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | {load_refused, bank_late, overrun};
    end
  end

  // block counters
  mld_clock_gate block_gate (
    .clk(clk),
    .enable(block_accepted | !rst_n),
    .test_enable(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 32'd1;
    end
  end

  mld_clock_gate drop_gate (
    .clk(clk),
    .enable(block_dropped | !rst_n),
    .test_enable(scan_en),
    .gated_clk(drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  // COEF shadows
  for (genvar k = 0; k < COEFS; k++) begin : coef
    localparam logic [COEF_W-1:0] IDENTITY = (k / WIRES == k % WIRES) ? 7'd32 : 7'd0;

    logic hit;
    logic coef_clk;
    logic [COEF_W-1:0] value;

    assign hit = write_hit & (access_addr == ADDR_COEF + 8'(k));

    mld_clock_gate gate (
      .clk(clk),
      .enable(hit | !rst_n),
      .test_enable(scan_en),
      .gated_clk(coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (!rst_n) begin
        value <= IDENTITY;
      end else begin
        value <= access_wdata[COEF_W-1:0];
      end
    end

    assign coef_shadow[COEF_W*k +: COEF_W] = value;
  end

  // read selection: each row of six shadows and six master words selects its
  // own field, and the addressed field is sign-extended once after the OR
  logic [WIRES-1:0] row_hit;
  logic [WIRES-1:0][COEF_W-1:0] row_field;
  logic [COEF_W-1:0] field;
  logic [31:0] register_value;

  for (genvar i = 0; i < WIRES; i++) begin : read_row
    logic coef_hit;
    logic master_hit;

    always_comb begin
      row_hit[i] = 1'b0;
      row_field[i] = '0;
      for (int j = 0; j < WIRES; j++) begin
        coef_hit = access_addr == ADDR_COEF + 8'(WIRES * i + j);
        master_hit = access_addr == ADDR_MASTER + 8'(WIRES * i + j);
        row_hit[i] = row_hit[i] | coef_hit | master_hit;
        row_field[i] = row_field[i] | ({COEF_W{coef_hit}} & coef_shadow[COEF_W*(WIRES*i+j) +: COEF_W])
          | ({COEF_W{master_hit}} & master[COEF_W*(WIRES*i+j) +: COEF_W]);
      end
    end
  end

  always_comb begin
    field = '0;
    for (int i = 0; i < WIRES; i++) begin
      field = field | row_field[i];
    end
  end

  always_comb begin
    register_value = '0;
    case (access_addr)
      ADDR_CTRL: register_value[1:0] = {adapt, enable};
      ADDR_TILE_EN: register_value[TILES-1:0] = tile_enable;
      ADDR_EPOCH_LEN: register_value[3:0] = epoch_length;
      ADDR_IDLE_GAP: register_value[5:0] = idle_gap;
      ADDR_POSTCURSOR: register_value = {{(32-COEF_W){post_shadow[COEF_W-1]}}, post_shadow};
      ADDR_LMS_STEP: register_value[3:0] = lms_step;
      ADDR_STATUS: register_value[9:0] = {in_flight, load_busy, 5'd0, status};
      ADDR_BLOCK_COUNT: register_value = block_count;
      ADDR_DROP_COUNT: register_value = drop_count;
      ADDR_MASTER_POST: register_value = {{(32-COEF_W){master_post[COEF_W-1]}}, master_post};
      default: register_value = '0;
    endcase
  end

  assign read_value = (|row_hit) ? {{(32-COEF_W){field[COEF_W-1]}}, field} : register_value;

endmodule
