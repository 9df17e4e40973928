// Behavioural model of the 256x34 single-port tile-cache macro.
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [0:255];

  // Read data changes only on a read; a write leaves it as it was.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // BENCH ONLY
  // Inverts one stored bit at the next edge, as an upset in the array would,
  // with no port access. A port write at the same edge takes precedence.
  task automatic flip(input int address, input int position);
    mem[address[7:0]][position] <= !mem[address[7:0]][position];
  endtask

  // The stored word, for a bench that checks what a flip did.
  function automatic logic [33:0] peek(input int address);
    return mem[address[7:0]];
  endfunction

endmodule
