// The Liberty gives the kit's clock gates no function, so the gate-level runs
// take these instead, one for every size and threshold the layout may choose.
`define ASAP7_CLOCK_GATE(NAME) \
module NAME ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable_latched; \
  always_latch begin \
    if (!CLK) enable_latched = ENA | SE; \
  end \
  assign GCLK = CLK & enable_latched; \
endmodule

`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_SL)

`undef ASAP7_CLOCK_GATE
