// SEC-DED decoder

`default_nettype none

module mca_ecc_dec #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [CHECK_W-1:0] syndrome,
  input  logic [DATA_W-1:0]  fix_data,
  input  logic [CHECK_W-1:0] fix_syndrome,
  output logic [DATA_W-1:0]  fixed,
  output logic               corrected,
  output logic               uncorrectable
);

  localparam int HAM_W = CHECK_W - 1;
  localparam int LAST_POSITION = DATA_W + HAM_W;

  // Place data bit i at the i-th code position that is not a power of two
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  // Select the data bits covered by check bit j
  function automatic logic [DATA_W-1:0] cover_mask(input int j);
    logic [DATA_W-1:0] mask;
    for (int i = 0; i < DATA_W; i++) begin
      mask[i] = ((data_position(i) >> j) & 1) != 0;
    end
    return mask;
  endfunction

  logic             parity_error;
  logic [HAM_W-1:0] position;
  logic             in_range;

  // Compute the syndromes. The correction below has its own ports, so that
  // a caller can put a register between the two halves.
  for (genvar j = 0; j < HAM_W; j++) begin : g_syndrome
    localparam logic [DATA_W-1:0] MASK = cover_mask(j);
    assign syndrome[j] = ^(data & MASK) ^ check[j];
  end

  assign syndrome[HAM_W] = ^{data, check};

  // Flip the data bit that the syndrome points at
  assign parity_error = fix_syndrome[HAM_W];
  assign position = fix_syndrome[HAM_W-1:0];

  for (genvar i = 0; i < DATA_W; i++) begin : g_fix
    localparam logic [HAM_W-1:0] POSITION = HAM_W'(data_position(i));
    assign fixed[i] = fix_data[i] ^ (parity_error & (position == POSITION));
  end

  // Flag the error. A single error points at a position inside the code
  // word, and a position past its end comes only from a multiple error.
  assign in_range = position <= HAM_W'(LAST_POSITION);
  assign corrected = parity_error & in_range;
  assign uncorrectable = parity_error ? ~in_range : (position != '0);

endmodule

`default_nettype wire
