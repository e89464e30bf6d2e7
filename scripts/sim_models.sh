#!/bin/sh
# Writes the simulation models of the kit cells that the RTL instantiates, for the project's own
# simulations: the fakeram models with single writes (the kit's model ORs a write into the old word)
# and a model of the ICG cell.
set -e
out=${1:-build/sim/models.sv}
mkdir -p "$(dirname "$out")"
kit=$FLOW_HOME/platforms/asap7/verilog
{
  for ram in fakeram7_256x34 fakeram_256x128; do
    sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/\$display/d' "$kit/$ram.v"
  done
  cat <<'MODEL'
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
} > "$out"
