// Behavioural clock gate for the formal runs, in the latch and AND form that formalff -declockgate recognises.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg open;

  always @* begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
