// DP16KD simulation model
// The cell keeps the primitive's own name and parameter names.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
`ifndef SYNTHESIS
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is 2,048 bytes of 9 bits in INITVAL order. A port of 1, 2 or
  // 4 bits uses only the low 8 bits of a byte, and a 36-bit word is written
  // on port A and read on port B with DIA and DOA as its low half.
  localparam logic [20479:0] INITIAL_DATA = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
  localparam logic [39:0] CS_TEXT_A = CSDECODE_A;
  localparam logic [39:0] CS_TEXT_B = CSDECODE_B;
  localparam logic [2:0]  SELECT_A = {CS_TEXT_A[16], CS_TEXT_A[8], CS_TEXT_A[0]};
  localparam logic [2:0]  SELECT_B = {CS_TEXT_B[16], CS_TEXT_B[8], CS_TEXT_B[0]};
  localparam bit          WIDE = DATA_WIDTH_A == 36;

  logic [8:0] memory [2048];

  // Refuse settings that the model does not implement
  function automatic bit width_known(int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B) || (DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD model: REGMODE %s, %s is not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "DP16KD model: RESETMODE %s is not modelled", RESETMODE);
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD model: WRITEMODE %s, %s is not modelled", WRITEMODE_A, WRITEMODE_B);
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD model: clock inversion %s, %s is not modelled", CLKAMUX, CLKBMUX);
    if (CS_TEXT_A[39:24] != "0b" || CS_TEXT_B[39:24] != "0b" || INIT_DATA != "STATIC")
      $fatal(1, "DP16KD model: CSDECODE %s, %s or INIT_DATA %s is not modelled", CSDECODE_A, CSDECODE_B, INIT_DATA);
    for (int word = 0; word < 1024; word++) begin
      memory[2 * word]     = INITIAL_DATA[20 * word +: 9];
      memory[2 * word + 1] = INITIAL_DATA[20 * word + 9 +: 9];
    end
  end

  // Gather the pins
  logic [17:0] data_in_a, data_in_b;
  logic [35:0] wide_in;
  logic [13:0] address_a, address_b;
  logic        clock_a, clock_b;
  logic        enable_a, enable_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign wide_in = {data_in_b, data_in_a};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  assign clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  assign enable_a = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  assign enable_b = CEB && {CSB2, CSB1, CSB0} == SELECT_B;

  // Find the first bit of a word in the flat array
  function automatic int first_bit(int width, logic [13:0] address);
    case (width)
      36:      return 36 * int'(address[13:5]);
      18:      return 18 * int'(address[13:4]);
      9:       return 9 * int'(address[13:3]);
      4:       return 9 * int'(address[13:3]) + 4 * int'(address[2]);
      2:       return 9 * int'(address[13:3]) + 2 * int'(address[2:1]);
      default: return 9 * int'(address[13:3]) + int'(address[2:0]);
    endcase
  endfunction

  // Read a word, or merge the enabled bytes of a write into it
  function automatic logic [35:0] read_word(int width, logic [13:0] address);
    logic [35:0] word;
    int start;
    word = '0;
    start = first_bit(width, address);
    for (int b = 0; b < width; b++) word[b] = memory[(start + b) / 9][(start + b) % 9];
    return word;
  endfunction

  function automatic logic [3:0] byte_enables(int width, logic [13:0] address);
    case (width)
      36:      return address[3:0];
      18:      return {2'b00, address[1:0]};
      default: return 4'b0001;
    endcase
  endfunction

  function automatic logic [35:0] merged_word(int width, logic [13:0] address, logic [35:0] data);
    logic [35:0] word;
    logic [3:0]  enables;
    word = read_word(width, address);
    enables = byte_enables(width, address);
    for (int b = 0; b < width; b++) if (enables[b / 9]) word[b] = data[b];
    return word;
  endfunction

  // Find a read and a write of one bit on the two ports at the same instant,
  // which the cell does not define. The bits that the write changes then
  // read as random data, so that a design that uses them fails. Each port's
  // block updates its latch before it looks for a collision, so the random
  // value is the last write to the latch whichever port runs first.
  longint unsigned write_time [2];
  longint unsigned read_time [2];
  logic [13:0]     write_address [2];
  logic [13:0]     read_address [2];
  logic [35:0]     write_data [2];
  int              collisions;
  logic [35:0]     latch_a, latch_b;
  logic [35:0]     held_a, held_b;
  string           collided_data;

  // Choose what a collided read returns, random unless +ebr_collision= names
  // old or new. EBR_UNKNOWN returns X for a four-state simulator.
  initial begin
    if (!$value$plusargs("ebr_collision=%s", collided_data)) collided_data = "random";
    if (collided_data != "random" && collided_data != "old" && collided_data != "new")
      $fatal(1, "DP16KD model: +ebr_collision=%s is not random, old or new", collided_data);
`ifdef EBR_UNKNOWN
    collided_data = "unknown";
`endif
  end

  final if (collisions > 0) $display("DP16KD collision count: %m: %0d", collisions);

  initial begin
    write_time[0] = 0;
    write_time[1] = 0;
    read_time[0] = 0;
    read_time[1] = 0;
    collisions = 0;
    latch_a = '0;
    latch_b = '0;
    held_a = '0;
    held_b = '0;
  end

  function automatic int port_width(int port);
    return port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
  endfunction

  task automatic spoil_read(int reader);
    int          writer, read_start, write_start;
    logic [3:0]  enables;
    logic [35:0] hit, word;
    writer = 1 - reader;
    read_start = first_bit(port_width(reader), read_address[reader]);
    write_start = first_bit(port_width(writer), write_address[writer]);
    enables = byte_enables(port_width(writer), write_address[writer]);
    hit = '0;
    for (int b = 0; b < port_width(reader); b++)
      if (read_start + b >= write_start && read_start + b < write_start + port_width(writer))
        hit[b] = enables[(read_start + b - write_start) / 9];
    if (hit != '0) begin
      collisions++;
      if (collisions <= 4)
        $display("DP16KD collision: %m: read on port %s of address %0d meets a write at %0t, %0s data returned",
                 reader == 0 ? "A" : "B", read_address[reader], $time, collided_data);
      word = read_word(port_width(reader), read_address[reader]);
      case (collided_data)
        "old":     word = word;
        "new":     for (int b = 0; b < port_width(reader); b++)
                     if (hit[b]) word[b] = write_data[writer][read_start + b - write_start];
        "unknown": word = word & ~hit | 36'bx & hit;
        default:   word = word & ~hit | 36'({$urandom, $urandom}) & hit;
      endcase
      if (reader == 0) latch_a <= word;
      else             latch_b <= word;
    end
  endtask

  task automatic note_access(int port, bit write, logic [13:0] address);
    if (write) begin
      write_time[port] = $time + 1;
      write_address[port] = address;
      write_data[port] = WIDE ? wide_in : port == 0 ? 36'(data_in_a) : 36'(data_in_b);
      if (read_time[1 - port] == $time + 1) spoil_read(1 - port);
    end else begin
      read_time[port] = $time + 1;
      read_address[port] = address;
      if (write_time[1 - port] == $time + 1) spoil_read(port);
    end
  endtask

  // Write, update the output latch and register, and look for a collision.
  // Port A is only the write half of a 36-bit pair. RSTA and RSTB clear the
  // outputs only.
  logic        reset_a, reset_b;

  assign reset_a = RESETMODE == "ASYNC" && RSTA;
  assign reset_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_a or posedge reset_a) begin
    if (reset_a || RSTA) begin
      latch_a <= '0;
      held_a  <= '0;
    end else begin
      if (OCEA) held_a <= latch_a;
      if (enable_a && !WIDE) begin
        if (!WEA) latch_a <= read_word(DATA_WIDTH_A, address_a);
        else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
        else if (WRITEMODE_A == "WRITETHROUGH")
          latch_a <= merged_word(DATA_WIDTH_A, address_a, {18'b0, data_in_a});
      end
    end

    if (!reset_a && enable_a && WEA) begin
      for (int b = 0; b < DATA_WIDTH_A; b++) begin
        int at;
        logic [3:0] enables;
        at = first_bit(DATA_WIDTH_A, address_a) + b;
        enables = byte_enables(DATA_WIDTH_A, address_a);
        if (enables[b / 9])
          memory[at / 9][at % 9] <= WIDE ? wide_in[b] : data_in_a[b % 18];
      end
      note_access(0, 1, address_a);
    end else if (!reset_a && enable_a && !WIDE) begin
      note_access(0, 0, address_a);
    end
  end

  always @(posedge clock_b or posedge reset_b) begin
    if (reset_b || RSTB) begin
      latch_b <= '0;
      held_b  <= '0;
    end else begin
      if (OCEB) held_b <= latch_b;
      if (enable_b) begin
        if (!WEB || WIDE) latch_b <= read_word(DATA_WIDTH_B, address_b);
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
        else if (WRITEMODE_B == "WRITETHROUGH")
          latch_b <= merged_word(DATA_WIDTH_B, address_b, {18'b0, data_in_b});
      end
    end

    if (!reset_b && enable_b && WEB && !WIDE) begin
      for (int b = 0; b < DATA_WIDTH_B; b++) begin
        int at;
        logic [3:0] enables;
        at = first_bit(DATA_WIDTH_B, address_b) + b;
        enables = byte_enables(DATA_WIDTH_B, address_b);
        if (enables[b / 9]) memory[at / 9][at % 9] <= data_in_b[b % 18];
      end
      note_access(1, 1, address_b);
    end else if (!reset_b && enable_b) begin
      note_access(1, 0, address_b);
    end
  end

  // Drive the pins, both halves from port B in the 36-bit pair
  logic [35:0] out_a, out_b;
  logic [17:0] data_out_a, data_out_b;

  assign out_a = REGMODE_A == "OUTREG" ? held_a : latch_a;
  assign out_b = REGMODE_B == "OUTREG" ? held_b : latch_b;
  assign data_out_a = WIDE ? out_b[17:0] : out_a[17:0];
  assign data_out_b = WIDE ? out_b[35:18] : out_b[17:0];
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
`endif
