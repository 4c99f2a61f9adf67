// Release 1.1's change to the APB read data and error response registers,
// applied ahead of their release 1.0 input logic, which reads 0 with pslverr
// at 0x028. Register values arrive inverted, from the scan flops' QN pins.
module rdu_eco_read_patch (
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic        pready_n,
  input  logic        early_reset,
  input  logic [17:0] index_info_n,
  input  logic [2:0]  drop_peer_n,
  input  logic [1:0]  error_n,
  input  logic [31:0] read_data,
  input  logic        read_error,
  output logic [31:0] read_data_patched,
  output logic        read_error_patched
);

  logic        reading;
  logic [31:0] info_word;

  assign reading = psel & ~(penable & ~pready_n) & ~pwrite & ~early_reset;
  // each part reads as 0 while its ERROR bit is 0
  assign info_word = {5'd0, ~drop_peer_n & {3{~error_n[1]}}, 5'd0, ~index_info_n[17:15] & {3{~error_n[0]}}, 1'b0,
                      ~index_info_n[14:0] & {15{~error_n[0]}}};

  // ID version 2, and ERROR_INFO at 0x028
  always_comb begin
    read_data_patched = read_data;
    if (reading && paddr == 10'h000) begin
      read_data_patched[9] = 1'b1;
      read_data_patched[8] = 1'b0;
    end
    if (reading && paddr == 10'h00A) begin
      read_data_patched = read_data | info_word;
    end
  end

  assign read_error_patched = read_error & (paddr != 10'h00A);

endmodule
