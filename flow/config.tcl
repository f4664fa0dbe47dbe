# Layout settings of maribo_cabac, by stage

# Kit
set site          asap7sc7p5t
set tap_cell      TAPCELL_ASAP7_75t_R
set corners       {slow fast}
set supply        {slow 0.63 fast 0.77 typical 0.70}

# Cells that layout repairs never pick, as the platform bars them: the
# smallest drive strengths, and scan flops and clock gates, which only the
# netlist and the scan swap place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*}

# Floorplan: outline
set target_utilization 0.63
set aspect_ratio       1.5
set core_margin        1.08

# The outline derived at the RTL freeze of 73a4ef6 (plan, Die area at RTL
# freeze). A mend after it keeps the outline, which chip integration plans
# around, while synthesis moves the derived one by a few percent.
set frozen_rows        720
set frozen_sites       5397

# Floorplan: macros. The halo is the keep-out around each macro, the pin
# channel the free width in front of a macro's pin edge, and the middle gap
# the least room between the west and east engines of a row. Rows under
# 14 um beside a macro can be left without taps, so a channel leaves rows
# of at least that width between the halos, with two sites to spare for
# the macros' snapping to the site grid. A core too narrow for its longer
# row of engines narrows the channels, down to the minimum.
set macro_halo         1.08
set min_row_width      14.0
set pin_channel        [expr {$min_row_width + 2 * $macro_halo + 0.108}]
set min_pin_channel    6.0
set middle_gap         20.0
set tap_distance       25.0

# Floorplan: the engines at the ends of each row stand this far in from the
# east and west core edges. Against the edges, their macros sat 16 um
# outside the outer bump columns and read the block's worst drop (2.49% on
# VDD at the south-east corner, run r15). The inset leaves rows of the
# minimum length beside the end macros' halos, with two sites to spare.
set engine_edge_inset  [expr {$min_row_width + $macro_halo + 0.108}]

# Floorplan: pin edges by port prefix
set pin_edges {
  s_axis_ left
  m_axis_ right
  apb_    bottom
  tap_    bottom
  scan_   top
  test_   top
  clk     bottom
  pclk    bottom
  tck     bottom
  rst_n   bottom
  presetn bottom
  trst_n  bottom
}
set pin_layers {left M4 right M4 bottom M5 top M5}

# Routing layers: signals and clocks stay on M1 to M7, M8 and M9 carry power alone
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set power_only_layers {M8 M9}

# Power grid: straps per layer as {width pitch offset}, in um
set rail_layers {M1 M2}
set straps {
  M5 {0.12  5.4   0.300}
  M6 {0.288 5.4   0.513}
  M7 {0.544 5.4   2.0}
  M8 {2.0   6.25}
  M9 {2.0   6.25}
}

# Power grid: straps over each macro, offsets from the macro's edge
set macro_straps {
  M6 {0.288 2.7   0.5}
  M7 {0.288 2.7   0.5}
}

# Power grid: M8 and M9 have no resistance in the technology LEF, so they
# take sign-off's 0.4 ohm a square
set top_layer_resistance {M8 1.0e-2 M9 1.0e-2}

# Bumps: one array at a 50 um pitch whatever the net, VDD and VSS in a
# checkerboard
set bump_pitch   50.0
set bump_size    16.0

# Drop estimate at the workload's power. Sign-off adds the specification's
# 1.2 mW (3.5 mW for the substream buffer) to each macro's own Liberty
# power at the workload's activity, 3.8 to 4.3 mW (3.4 mW), so each macro
# is counted at their sum.
set workload_power 178.7e-3
set macro_power    {fakeregfile_64x64 5.2e-3 fakeram_256x64 6.9e-3}
set drop_limit_pct 2.4

# Placement, and the share of each routing layer's tracks that global
# routing leaves to detailed routing
set place_density      0.70
set routing_adjustment 0.25
set slvt_share         0.32

# Clock tree. SLVT buffers and leaves aimed at a 55 ps slew at SS, rather
# than the 37.5 ps that the libraries give, take the insertion delay from
# 458 to 393 ps on extracted wires (run r03). The skew bound stops the tree
# builder from spending skew on data paths, which would move the port
# registers' mean arrival.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew    40
set clock_gate_cell   ICGx4_ASAP7_75t_SL

# Port registers of clk get one more clock buffer, which takes them from
# about 30 ps ahead of the mean register arrival to near it at SS
set port_register_prefixes {s_axis_ m_axis_}
set port_clock_buffer      BUFx12f_ASAP7_75t_SL
set clock_max_slew    55
set hold_margin       10

# Setup margin of the repairs before routing: extracted wires came out
# about 40 ps slower than the estimates at the clock tree step. The final
# extraction after fill read 4.2 ps below the routed ECO's own on the
# six-engine layout, so the ECO keeps 10 ps.
set setup_margin      20
set eco_setup_margin  10

# Useful skew in the ECO: the buffer and the room that a register must keep
# on its paths out (setup at SS) and in (hold at FF)
set skew_buffer       BUFx4_ASAP7_75t_SL
set skew_setup_room   40
set skew_hold_room    20
set macro_clock_buffer BUFx8_ASAP7_75t_SL

# Fill after routing, in the threshold of each gap's neighbours. Only filler cells, which carry the rails alone:
# decap cells placed after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
