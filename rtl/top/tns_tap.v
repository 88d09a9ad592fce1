// IEEE 1149.1 TAP with IDCODE, BIST_CTRL, BIST_STATUS and BYPASS
// One 104-bit shift register serves every data register. Its length is set by
// the instruction, and TDO always reads bit 0. The BIST start register is high
// for exactly one tck period after Update-DR of BIST_CTRL with bit 0 set.
module tns_tap (
  input  wire         tck,
  input  wire         trst_n,
  input  wire         tms,
  input  wire         tdi,
  output reg          tdo,
  input  wire [103:0] bist_status,
  output reg          bist_start
);

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE = 4'd1;
  localparam [3:0] SELECT_DR = 4'd2;
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR = 4'd4;
  localparam [3:0] EXIT1_DR = 4'd5;
  localparam [3:0] PAUSE_DR = 4'd6;
  localparam [3:0] EXIT2_DR = 4'd7;
  localparam [3:0] UPDATE_DR = 4'd8;
  localparam [3:0] SELECT_IR = 4'd9;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR = 4'd11;
  localparam [3:0] EXIT1_IR = 4'd12;
  localparam [3:0] PAUSE_IR = 4'd13;
  localparam [3:0] EXIT2_IR = 4'd14;
  localparam [3:0] UPDATE_IR = 4'd15;

  localparam [3:0] IDCODE = 4'b0001;
  localparam [3:0] BIST_CTRL = 4'b0100;
  localparam [3:0] BIST_STATUS = 4'b0101;

  localparam [31:0] IDCODE_VALUE = 32'h17E5_1001;

  reg [3:0]   state;
  reg [3:0]   state_next;
  reg [3:0]   instruction;
  reg [3:0]   ir_shift;
  reg [103:0] dr_shift;

  wire select_idcode = instruction == IDCODE;
  wire select_ctrl = instruction == BIST_CTRL;
  wire select_status = instruction == BIST_STATUS;

  // controller
  always @* begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      ir_shift <= 4'b0001;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end

      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
    end
  end

  // data registers, bit 0 alone for BYPASS and BIST_CTRL
  always @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= select_status ? bist_status : {72'd0, select_idcode ? IDCODE_VALUE : 32'd0};
    end else if (state == SHIFT_DR) begin
      dr_shift[103:32] <= {tdi, dr_shift[103:33]};
      dr_shift[31] <= select_status ? dr_shift[32] : tdi;
      dr_shift[30:1] <= dr_shift[31:2];
      dr_shift[0] <= (select_status | select_idcode) ? dr_shift[1] : tdi;
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= (state == UPDATE_DR) & select_ctrl & dr_shift[0];
    end
  end

  // TDO on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_DR) ? dr_shift[0] : (state == SHIFT_IR) ? ir_shift[0] : 1'b0;
    end
  end

endmodule
