// fakeram7_128x64 behavioral model
module fakeram7_128x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 128;
   parameter ADDR_WIDTH = 7;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   integer j;

   // A write replaces the word and the read returns the old word, as the kit's
   // other fakeram models do. An unknown enable or address spoils the array.
   always @(posedge clk)
   begin
      if (ce_in)
      begin
         if ((^we_in === 1'bx) || (^addr_in === 1'bx))
         begin
            for (j = 0; j < WORD_DEPTH; j = j + 1)
               mem[j] <= {BITS{1'bx}};
         end
         else if (we_in)
         begin
            mem[addr_in] <= wd_in;
         end
         rd_out <= mem[addr_in];
      end
      else
      begin
         // read data is undefined after a cycle without ce_in
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
