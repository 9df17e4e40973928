// Behavioural model of the 256x34 single-port tile-cache macro.

// BENCH-ONLY UPSETS
// The bench posts a request here and every instance serves it at its next
// clock edge, inverting one bit of each stored word whose data bits and
// address bits [1:0] match, and adding what it did to the answer. An instance
// serves nothing until the request number moves, so without a request the
// model is the kit's RAM.
package fakeram7_256x34_upset;
  int unsigned request = 0;        // raised by one for each new request
  logic [31:0] match_data = '0;
  logic [1:0]  match_row = '0;     // address bits [1:0]
  int          position = 0;       // bit to invert, 0 to 33
  int          found = 0;          // words inverted, over every instance
  int          lost = 0;           // matching words left alone because a port write took them at that edge
  int          address = -1;       // of the last word inverted
  logic [33:0] stored = '0;        // that word before the inversion
  string       instance_name = "";
endpackage

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [0:255];
  int unsigned served = 0;

  // Read data changes only on a read; a write leaves it as it was.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end

    // upsets, after the port so that a write at the same edge wins
    if (served != fakeram7_256x34_upset::request) begin
      served = fakeram7_256x34_upset::request;
      for (int word = 0; word < 256; word++) begin
        if (mem[word][31:0] === fakeram7_256x34_upset::match_data && word[1:0] == fakeram7_256x34_upset::match_row) begin
          if (ce_in && we_in && addr_in == 8'(word)) begin
            fakeram7_256x34_upset::lost++;
          end else begin
            fakeram7_256x34_upset::found++;
            fakeram7_256x34_upset::address = word;
            fakeram7_256x34_upset::stored = mem[word];
            fakeram7_256x34_upset::instance_name = $sformatf("%m");
            mem[word][fakeram7_256x34_upset::position] <= !mem[word][fakeram7_256x34_upset::position];
          end
        end
      end
    end
  end

endmodule
