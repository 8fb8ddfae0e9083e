// ----------------------------------------------------------------------------
// pdv_crc_step.sv : Ethernet CRC-32 over a number of bits
// ----------------------------------------------------------------------------

module pdv_crc_step #(
  parameter int BITS = 32
) (
  input  logic [31:0] state,
  output logic [31:0] result
);

  // The data has already been XORed into the low BITS bits of state, so the
  // step is one linear map. Each result bit is the parity of a constant set
  // of state bits, which gives balanced XOR trees instead of a BITS-deep chain.
  function automatic logic [31:0] shift(input logic [31:0] value);
    logic [31:0] crc;
    crc = value;
    for (int k = 0; k < BITS; k++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic logic [31:0] taps(input logic [4:0] row);
    logic [31:0] mask;
    logic [31:0] column;
    mask = '0;
    for (int i = 0; i < 32; i++) begin
      column  = shift(32'd1 << i);
      mask[i] = column[row];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_row
    localparam logic [31:0] TAPS = taps(5'(j));
    assign result[j] = ^(state & TAPS);
  end

endmodule
