// SEC-DED encoder

`default_nettype none

module mca_ecc_enc #(
  parameter int DATA_W  = 64,
  parameter int CHECK_W = 8
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  localparam int HAM_W = CHECK_W - 1;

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

  // Select the data bits covered by check bit j. The top check bit is the
  // overall parity, which covers the data bits whose position has even weight.
  function automatic logic [DATA_W-1:0] check_mask(input int j);
    logic [DATA_W-1:0] mask;
    int position;
    int weight;
    for (int i = 0; i < DATA_W; i++) begin
      position = data_position(i);
      weight = 0;
      for (int b = 0; b < HAM_W; b++) begin
        weight += (position >> b) & 1;
      end
      if (j < HAM_W) begin
        mask[i] = ((position >> j) & 1) != 0;
      end else begin
        mask[i] = (weight % 2) == 0;
      end
    end
    return mask;
  endfunction

  // Compute the check bits
  for (genvar j = 0; j < CHECK_W; j++) begin : g_check
    localparam logic [DATA_W-1:0] MASK = check_mask(j);
    assign check[j] = ^(data & MASK);
  end

endmodule

`default_nettype wire
