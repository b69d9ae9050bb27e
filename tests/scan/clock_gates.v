// Integrated clock gates of the kit, which the models written from Liberty leave out.
`timescale 1ns / 10ps

`define SCAN_CLOCK_GATE(NAME) \
module NAME (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`SCAN_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
