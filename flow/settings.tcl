# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_groups {INVBUF SIMPLE AO OA SEQ}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set flow_threads 8

# synthesis
# LVT is the main flavour and gives the flops and clock cells. SLVT is allowed where the slow corner needs
# it, up to 28% of the cells.
set synth_corner SS
set flavours {LVT SLVT}
set slvt_share_max 0.28
# The kit's bar on the smallest sizes eases routing. Scan flops and clock gates come only from the
# netlist's own wrappers and the scan swap, and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Layout may size the scan flops once they are in.
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
# register banks behind clock gates
# Synthesis puts one gate of this cell in place of the enable multiplexers of every set of at least
# bank_gate_bits_min register bits that share an enable, and splits a larger set into gates of at most
# bank_gate_bits_max bits, which the gate drives without a tree of its own. The gate is SLVT because its
# delay adds to the insertion of every register behind it.
set bank_gate_cell ICGx4_ASAP7_75t_SL
set bank_gate_bits_min 8
set bank_gate_bits_max 32
# The CSR's cfg_clk registers stay ungated. Their clock passes the divider and the cfg_clk mux, and a gate
# level below put cfg_clk 84 ps from core_clk at the crossing flops, past the 80 ps allowed.
set bank_gate_except {u_csr.*}
# The clock stage copies a bank gate until each copy's registers span at most bank_span um, width plus height.
set bank_span 20.0
set memory_bits_max 65536

# floorplan outline
# The outline was frozen with the RTL: the die and the MAC/PCS notch in its northeast corner are fixed
# figures of the specification, on a grid of whole rows, sites and M3 and M4 pitches.
set die_width 233.28
set die_height 222.48
set notch_x 140.40
set notch_y 123.12
# The outline came from 54% of the free area. The floorplan still reports the area that placement will
# need: scan flops and the scan_en tree counted from the netlist, one tap every tap_distance of row, and
# the 5.2% that timing repair and port buffers added at the first placement of the full RTL, rounded to 6%.
# The clock tree and hold buffers come after placement, on top of the 54%.
set target_utilization 0.54
set repair_growth 0.06
set scan_enable_fanout 24

# macro keep-outs
# fakeram and fakeregfile pins lie on their west edge (M4). Pin edges face a shared channel that holds the
# hold buffers (about five for each input) and the read wiring; 18 um leaves row pieces of at least 14 um,
# which still get taps. Back edges abut, and edges toward the outline sit flush. The pool's channel mouths
# keep at least 15 um below the notch for the two 64-bit read muxes and the TX crossing.
set macro_channel 18.0
set macro_row_halo 1.0
# Cells keep a further strip clear on each macro's pin edge, for the wires that reach its pins on M4. Without
# it, the pacer's rate memory left six M6 edges beside its pins one track over capacity at global route.
set macro_pin_keepout 2.0
set short_row 14.0
set pool_mouth 15.0

# pins
# Pins on west edges run on M4, those on south edges on M3, where no power strap runs, at 9 M4 and 12 M3
# pitches. The first MAC pin of each notch edge sits one outline grid from the inner corner.
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M3
set pin_pitch 0.432
set pin_depth 0.192
set mac_pin_offset 2.16

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
# Rails on M1 and M2 follow the rows. M5 and M6 spread current over the cells, M7 to M9 carry it down
# from the bumps. The cut pitches between M6 and M7 and between M8 and M9 keep the via spacing that the
# kit's DRC deck asks for. M8 and M9 get the resistance of the extraction rules, which the platform lacks.
set rail_width 0.018
set m5_strap {-width 0.120 -spacing 0.072 -pitch 5.40 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.288 -pitch 10.80 -offset 2.000}
set m8_strap {-width 1.600 -spacing 1.600 -pitch 6.40 -offset 3.200}
set m9_strap {-width 1.600 -spacing 1.600 -pitch 6.40 -offset 3.200}
# Over a macro the M5 straps stand at half the core pitch, so that three pairs cross a register file.
# The peer-state macros draw up to 29 W/mm2, and with two pairs 12 mV lay between them and the logic beside.
set macro_m5_strap {-width 0.120 -spacing 0.072 -pitch 2.70}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# scan
# Chains 0 to 5 run on core_clk, chain 6 on mac_clk and chain 7 on cfg_clk. The flops swap to the scan
# flop of the same drive, which has the same QN output.
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk mac_clk cfg_clk}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# scan_en tree buffers by level from the flops up. Each level's groups spread wider, and with BUFx4 at
# every level the inputs of the second level saw 0.37 ns of slew at SS, over the kit's 0.32 ns.
set scan_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set scan_buffer [lindex $scan_buffers 0]
set synchronizer_first_stage *stage1_q*

# global placement
# The cells take 52% of the rows once placement has sized them. A target density of 0.62 let the framer's
# strip under the pool and the logic west of the peer-state macros pack denser than the rest, and global
# routing left edges one track over capacity there; 0.57 evens them out.
set place_density 0.57
set place_seed 1
# The descriptor store's registers and muxes are held in a box during global placement, west of the pool and
# south of tap T, between the framer, which writes the store, and the sender, which reads it. Left free,
# placement put them in the north among the RX payload memories, region X's registers moved off their tap,
# and core_clk insertion reached 381.7 ps at SS. A box round tap T pushed the RX deframer under the notch,
# and global routing left three edges over capacity at the notch corner. This box holds the store at about
# the block's density and keeps the strip below the notch corner as crowded as release 1.2 left it.
set store_box {16.0 30.0 100.0 88.0}

# repair and detailed placement
set repair_setup_margin 0
set max_wire_length 200
