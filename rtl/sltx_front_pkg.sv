// ============================================================================
// sltx_front_pkg.sv  Front-end tables, written by gen_front_tables.py
// ============================================================================

package sltx_front_pkg;

  localparam logic [30:0] GOLD_X1_START = 31'h79216102;

  function automatic logic [30:0] gold_x2_start(input logic [30:0] seed);
    gold_x2_start[0] = seed[2] ^ seed[6] ^ seed[10] ^ seed[14] ^ seed[17] ^ seed[18] ^ seed[21] ^ seed[30];
    gold_x2_start[1] = seed[0] ^ seed[1] ^ seed[2] ^ seed[7] ^ seed[11] ^ seed[15] ^ seed[18] ^ seed[19] ^ seed[22];
    gold_x2_start[2] = seed[1] ^ seed[2] ^ seed[3] ^ seed[8] ^ seed[12] ^ seed[16] ^ seed[19] ^ seed[20] ^ seed[23];
    gold_x2_start[3] = seed[2] ^ seed[3] ^ seed[4] ^ seed[9] ^ seed[13] ^ seed[17] ^ seed[20] ^ seed[21] ^ seed[24];
    gold_x2_start[4] = seed[3] ^ seed[4] ^ seed[5] ^ seed[10] ^ seed[14] ^ seed[18] ^ seed[21] ^ seed[22] ^ seed[25];
    gold_x2_start[5] = seed[4] ^ seed[5] ^ seed[6] ^ seed[11] ^ seed[15] ^ seed[19] ^ seed[22] ^ seed[23] ^ seed[26];
    gold_x2_start[6] = seed[5] ^ seed[6] ^ seed[7] ^ seed[12] ^ seed[16] ^ seed[20] ^ seed[23] ^ seed[24] ^ seed[27];
    gold_x2_start[7] = seed[6] ^ seed[7] ^ seed[8] ^ seed[13] ^ seed[17] ^ seed[21] ^ seed[24] ^ seed[25] ^ seed[28];
    gold_x2_start[8] = seed[7] ^ seed[8] ^ seed[9] ^ seed[14] ^ seed[18] ^ seed[22] ^ seed[25] ^ seed[26] ^ seed[29];
    gold_x2_start[9] = seed[8] ^ seed[9] ^ seed[10] ^ seed[15] ^ seed[19] ^ seed[23] ^ seed[26] ^ seed[27] ^ seed[30];
    gold_x2_start[10] = seed[0] ^ seed[1] ^ seed[2] ^ seed[3] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[16] ^ seed[20] ^ seed[24] ^ seed[27] ^ seed[28];
    gold_x2_start[11] = seed[1] ^ seed[2] ^ seed[3] ^ seed[4] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[17] ^ seed[21] ^ seed[25] ^ seed[28] ^ seed[29];
    gold_x2_start[12] = seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[11] ^ seed[12] ^ seed[13] ^ seed[18] ^ seed[22] ^ seed[26] ^ seed[29] ^ seed[30];
    gold_x2_start[13] = seed[0] ^ seed[1] ^ seed[2] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[12] ^ seed[13] ^ seed[14] ^ seed[19] ^ seed[23] ^ seed[27] ^ seed[30];
    gold_x2_start[14] = seed[0] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[13] ^ seed[14] ^ seed[15] ^ seed[20] ^ seed[24] ^ seed[28];
    gold_x2_start[15] = seed[1] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[14] ^ seed[15] ^ seed[16] ^ seed[21] ^ seed[25] ^ seed[29];
    gold_x2_start[16] = seed[2] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[15] ^ seed[16] ^ seed[17] ^ seed[22] ^ seed[26] ^ seed[30];
    gold_x2_start[17] = seed[0] ^ seed[1] ^ seed[2] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[16] ^ seed[17] ^ seed[18] ^ seed[23] ^ seed[27];
    gold_x2_start[18] = seed[1] ^ seed[2] ^ seed[3] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[17] ^ seed[18] ^ seed[19] ^ seed[24] ^ seed[28];
    gold_x2_start[19] = seed[2] ^ seed[3] ^ seed[4] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[18] ^ seed[19] ^ seed[20] ^ seed[25] ^ seed[29];
    gold_x2_start[20] = seed[3] ^ seed[4] ^ seed[5] ^ seed[11] ^ seed[12] ^ seed[13] ^ seed[19] ^ seed[20] ^ seed[21] ^ seed[26] ^ seed[30];
    gold_x2_start[21] = seed[0] ^ seed[1] ^ seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[12] ^ seed[13] ^ seed[14] ^ seed[20] ^ seed[21] ^ seed[22] ^ seed[27];
    gold_x2_start[22] = seed[1] ^ seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[13] ^ seed[14] ^ seed[15] ^ seed[21] ^ seed[22] ^ seed[23] ^ seed[28];
    gold_x2_start[23] = seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[14] ^ seed[15] ^ seed[16] ^ seed[22] ^ seed[23] ^ seed[24] ^ seed[29];
    gold_x2_start[24] = seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[15] ^ seed[16] ^ seed[17] ^ seed[23] ^ seed[24] ^ seed[25] ^ seed[30];
    gold_x2_start[25] = seed[0] ^ seed[1] ^ seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[16] ^ seed[17] ^ seed[18] ^ seed[24] ^ seed[25] ^ seed[26];
    gold_x2_start[26] = seed[1] ^ seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[17] ^ seed[18] ^ seed[19] ^ seed[25] ^ seed[26] ^ seed[27];
    gold_x2_start[27] = seed[2] ^ seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[18] ^ seed[19] ^ seed[20] ^ seed[26] ^ seed[27] ^ seed[28];
    gold_x2_start[28] = seed[3] ^ seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[13] ^ seed[19] ^ seed[20] ^ seed[21] ^ seed[27] ^ seed[28] ^ seed[29];
    gold_x2_start[29] = seed[4] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[13] ^ seed[14] ^ seed[20] ^ seed[21] ^ seed[22] ^ seed[28] ^ seed[29] ^ seed[30];
    gold_x2_start[30] = seed[0] ^ seed[1] ^ seed[2] ^ seed[3] ^ seed[5] ^ seed[6] ^ seed[7] ^ seed[8] ^ seed[9] ^ seed[10] ^ seed[11] ^ seed[12] ^ seed[13] ^ seed[14] ^ seed[15] ^ seed[21] ^ seed[22] ^ seed[23] ^ seed[29] ^ seed[30];
  endfunction

  // Base phase 3 phi(n) mod 24 of each group, five bits for each n
  function automatic logic [4:0] psfch_base_phase(input logic [4:0] group, input logic [3:0] index);
    logic [79:0] row;
    case (group)
      5'd0     : row = 80'h0000078C63ABD2F7BC6F;
      5'd1     : row = 80'h000004A523AD52378D2F;
      5'd2     : row = 80'h000007A5E91D52F1A52F;
      5'd3     : row = 80'h000007D46F4BD294D5EF;
      5'd4     : row = 80'h000001BEA3A8C691D6AF;
      5'd5     : row = 80'h0000048EA9ABDEF1A5EF;
      5'd6     : row = 80'h0000078C63ABEB5AA6A3;
      5'd7     : row = 80'h0000078EA3ABDEFAA5F5;
      5'd8     : row = 80'h000001A5234BEAF1A6AF;
      5'd9     : row = 80'h000007D5234BEAF7D6AF;
      5'd10    : row = 80'h0000078D29AD5E94BD2F;
      5'd11    : row = 80'h0000078EB54A5F5ABEAF;
      5'd12    : row = 80'h000004A5F51BEAF7A6AF;
      5'd13    : row = 80'h000007D5F5ABD29AD46F;
      5'd14    : row = 80'h000004D4751A5291BD23;
      5'd15    : row = 80'h0000078D35ABDF5AA46F;
      5'd16    : row = 80'h000001BEA94D5E3AD6B5;
      5'd17    : row = 80'h0000078DF5AA523A8C75;
      5'd18    : row = 80'h000007A5E94BEB54A46F;
      5'd19    : row = 80'h0000078DF54A5357A5EF;
      5'd20    : row = 80'h000007D4691D5E91A469;
      5'd21    : row = 80'h000004BD2318C6F48D2F;
      5'd22    : row = 80'h000007A46FABDF54A52F;
      5'd23    : row = 80'h000007D5E94A6AF4BEA9;
      5'd24    : row = 80'h000004A5F54A52378EAF;
      5'd25    : row = 80'h000001D4751BD29A8D2F;
      5'd26    : row = 80'h00000A8DF5A8EA37A475;
      5'd27    : row = 80'h0000078D2F1D5E94A5EF;
      5'd28    : row = 80'h000001BD23AD6A31A6A3;
      5'd29    : row = 80'h000007A475AA5EF4BD2F;
      default  : row = 80'h0;
    endcase
    psfch_base_phase = row[5 * index +: 5];
  endfunction

  // Cyclic-shift phase 2 cs n mod 24, five bits for each n
  function automatic logic [4:0] psfch_shift_phase(input logic [3:0] shift, input logic [3:0] index);
    logic [79:0] row;
    case (shift)
      4'd0     : row = 80'h00000000000000000000;
      4'd1     : row = 80'h00000B52507314831040;
      4'd2     : row = 80'h00000A41882029062080;
      4'd3     : row = 80'h00000930C0930C0930C0;
      4'd4     : row = 80'h00000820104020804100;
      4'd5     : row = 80'h0000071248B305035140;
      4'd6     : row = 80'h00000601806018060180;
      4'd7     : row = 80'h00000550D0132C8911C0;
      4'd8     : row = 80'h00000440088011002200;
      4'd9     : row = 80'h00000332403324033240;
      4'd10    : row = 80'h0000022190A008864280;
      4'd11    : row = 80'h00000110C8531D0952C0;
      default  : row = 80'h0;
    endcase
    psfch_shift_phase = row[5 * index +: 5];
  endfunction

  // Unit-circle point of phase index t, sine high and cosine low
  function automatic logic [31:0] phase_point(input logic [4:0] phase);
    case (phase)
      5'd0     : phase_point = {16'h0000, 16'h1000};
      5'd1     : phase_point = {16'h0424, 16'h0F74};
      5'd2     : phase_point = {16'h0800, 16'h0DDB};
      5'd3     : phase_point = {16'h0B50, 16'h0B50};
      5'd4     : phase_point = {16'h0DDB, 16'h0800};
      5'd5     : phase_point = {16'h0F74, 16'h0424};
      5'd6     : phase_point = {16'h1000, 16'h0000};
      5'd7     : phase_point = {16'h0F74, 16'hFBDC};
      5'd8     : phase_point = {16'h0DDB, 16'hF800};
      5'd9     : phase_point = {16'h0B50, 16'hF4B0};
      5'd10    : phase_point = {16'h0800, 16'hF225};
      5'd11    : phase_point = {16'h0424, 16'hF08C};
      5'd12    : phase_point = {16'h0000, 16'hF000};
      5'd13    : phase_point = {16'hFBDC, 16'hF08C};
      5'd14    : phase_point = {16'hF800, 16'hF225};
      5'd15    : phase_point = {16'hF4B0, 16'hF4B0};
      5'd16    : phase_point = {16'hF225, 16'hF800};
      5'd17    : phase_point = {16'hF08C, 16'hFBDC};
      5'd18    : phase_point = {16'hF000, 16'h0000};
      5'd19    : phase_point = {16'hF08C, 16'h0424};
      5'd20    : phase_point = {16'hF225, 16'h0800};
      5'd21    : phase_point = {16'hF4B0, 16'h0B50};
      5'd22    : phase_point = {16'hF800, 16'h0DDB};
      5'd23    : phase_point = {16'hFBDC, 16'h0F74};
      default  : phase_point = 32'h0;
    endcase
  endfunction

  // Axis value from the order and the axis bits b(0), b(2), b(4), b(6)
  function automatic logic [15:0] qam_axis(input logic [1:0] order, input logic [3:0] bits);
    case ({order, bits})
      6'b00_0000 : qam_axis = 16'h0B50;
      6'b00_0001 : qam_axis = 16'hF4B0;
      6'b00_0010 : qam_axis = 16'h0B50;
      6'b00_0011 : qam_axis = 16'hF4B0;
      6'b00_0100 : qam_axis = 16'h0B50;
      6'b00_0101 : qam_axis = 16'hF4B0;
      6'b00_0110 : qam_axis = 16'h0B50;
      6'b00_0111 : qam_axis = 16'hF4B0;
      6'b00_1000 : qam_axis = 16'h0B50;
      6'b00_1001 : qam_axis = 16'hF4B0;
      6'b00_1010 : qam_axis = 16'h0B50;
      6'b00_1011 : qam_axis = 16'hF4B0;
      6'b00_1100 : qam_axis = 16'h0B50;
      6'b00_1101 : qam_axis = 16'hF4B0;
      6'b00_1110 : qam_axis = 16'h0B50;
      6'b00_1111 : qam_axis = 16'hF4B0;
      6'b01_0000 : qam_axis = 16'h050F;
      6'b01_0001 : qam_axis = 16'hFAF1;
      6'b01_0010 : qam_axis = 16'h0F2E;
      6'b01_0011 : qam_axis = 16'hF0D2;
      6'b01_0100 : qam_axis = 16'h050F;
      6'b01_0101 : qam_axis = 16'hFAF1;
      6'b01_0110 : qam_axis = 16'h0F2E;
      6'b01_0111 : qam_axis = 16'hF0D2;
      6'b01_1000 : qam_axis = 16'h050F;
      6'b01_1001 : qam_axis = 16'hFAF1;
      6'b01_1010 : qam_axis = 16'h0F2E;
      6'b01_1011 : qam_axis = 16'hF0D2;
      6'b01_1100 : qam_axis = 16'h050F;
      6'b01_1101 : qam_axis = 16'hFAF1;
      6'b01_1110 : qam_axis = 16'h0F2E;
      6'b01_1111 : qam_axis = 16'hF0D2;
      6'b10_0000 : qam_axis = 16'h0768;
      6'b10_0001 : qam_axis = 16'hF898;
      6'b10_0010 : qam_axis = 16'h0C58;
      6'b10_0011 : qam_axis = 16'hF3A8;
      6'b10_0100 : qam_axis = 16'h0278;
      6'b10_0101 : qam_axis = 16'hFD88;
      6'b10_0110 : qam_axis = 16'h1148;
      6'b10_0111 : qam_axis = 16'hEEB8;
      6'b10_1000 : qam_axis = 16'h0768;
      6'b10_1001 : qam_axis = 16'hF898;
      6'b10_1010 : qam_axis = 16'h0C58;
      6'b10_1011 : qam_axis = 16'hF3A8;
      6'b10_1100 : qam_axis = 16'h0278;
      6'b10_1101 : qam_axis = 16'hFD88;
      6'b10_1110 : qam_axis = 16'h1148;
      6'b10_1111 : qam_axis = 16'hEEB8;
      6'b11_0000 : qam_axis = 16'h0623;
      6'b11_0001 : qam_axis = 16'hF9DD;
      6'b11_0010 : qam_axis = 16'h0D80;
      6'b11_0011 : qam_axis = 16'hF280;
      6'b11_0100 : qam_axis = 16'h03AE;
      6'b11_0101 : qam_axis = 16'hFC52;
      6'b11_0110 : qam_axis = 16'h0FF4;
      6'b11_0111 : qam_axis = 16'hF00C;
      6'b11_1000 : qam_axis = 16'h0897;
      6'b11_1001 : qam_axis = 16'hF769;
      6'b11_1010 : qam_axis = 16'h0B0B;
      6'b11_1011 : qam_axis = 16'hF4F5;
      6'b11_1100 : qam_axis = 16'h013A;
      6'b11_1101 : qam_axis = 16'hFEC6;
      6'b11_1110 : qam_axis = 16'h1268;
      6'b11_1111 : qam_axis = 16'hED98;
    endcase
  endfunction

endpackage
