module log_unit (
  input  logic [31:0] value,
  output logic [12:0] log
);

  logic [4:0]  position;
  logic [31:8]  shift16;
  logic [31:16] shift8;
  logic [31:20] shift4;
  logic [31:22] shift2;
  logic [7:0]  fraction;

  // normalize the leading one to bit 31, keeping only the bits that reach the fraction
  assign position[4] = |value[31:16];
  assign shift16 = position[4] ? value[31:8] : {value[15:0], 8'b0};

  assign position[3] = |shift16[31:24];
  assign shift8 = position[3] ? shift16[31:16] : shift16[23:8];

  assign position[2] = |shift8[31:28];
  assign shift4 = position[2] ? shift8[31:20] : shift8[27:16];

  assign position[1] = |shift4[31:30];
  assign shift2 = position[1] ? shift4[31:22] : shift4[29:20];

  assign position[0] = shift2[31];
  assign fraction = position[0] ? shift2[30:23] : shift2[29:22];

  assign log = {position, fraction};

endmodule
