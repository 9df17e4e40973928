// Synchronous reset of one clock domain, taken from its port through two stages.
module reset_sync (
  input  logic clk,
  input  logic port_reset_n,
  output logic reset_n
);

  // Both edges of the port reset pass the two stages, so asserting and
  // releasing are synchronous to this clock.
  sync_cell u_stages (
    .clk      (clk),
    .data_in  (port_reset_n),
    .data_out (reset_n)
  );

endmodule
