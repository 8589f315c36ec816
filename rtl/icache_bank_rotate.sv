// Rotates a held line to the eight-word window that starts at a given word.
module icache_bank_rotate (
  input  logic [511:0] line,
  input  logic [3:0]   word,
  input  logic         enable,
  output logic [255:0] window,
  output logic [7:0]   mask
);

  logic [511:0] shift1;
  logic [511:0] shift2;
  logic [511:0] shift4;
  logic [255:0] shift8;

  // Four levels of word shift with zero fill
  assign shift1 = word[0] ? {32'b0, line[511:32]} : line;
  assign shift2 = word[1] ? {64'b0, shift1[511:64]} : shift1;
  assign shift4 = word[2] ? {128'b0, shift2[511:128]} : shift2;
  assign shift8 = word[3] ? shift4[511:256] : shift4[255:0];

  assign window = enable ? shift8 : 256'b0;

  // Words past the end of the line are not valid
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask[i] = enable && (5'(word) + 5'(i) <= 5'd15);
    end
  end

endmodule
