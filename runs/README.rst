Runs
====

One row for each layout run that decided something. Setup and hold figures are
at SS and FF with 5% derates and the specification's uncertainty. Each record
gives the cause and the fix that followed.

=== ========================== =========== ====== ======= ======== ====== ======== ================================
run stage reached              WNS core ps TNS ps hold ps overflow DRC    area um2 record
=== ========================== =========== ====== ======= ======== ====== ======== ================================
001 placement, 32 peers        +40.2       0      n/a     n/a      n/a    28,362   001_first_placement_32_peers.rst
002 placement, 16 peers        +38.8       0      n/a     n/a      n/a    21,981   002_placement_16_peers.rst
003 global route, 16 peers     +43.5       0      n/a     11 edges n/a    21,981   003_clock_tree_16_peers.rst
005 global route, 7 floorplans +31.8 best  0      n/a     22 to 0  0      21,981   005_global_route_hot_spots.rst
006 routed and extracted       +20.7       0      +2.6    0 edges  0      21,981   006_first_routed_block.rst
007 whole sign-off, stopped    +27.6       0      -1.5    0 edges  n/a    21,981   007_first_whole_signoff.rst
008 whole sign-off             +35.6       0      -2.1    0 edges  pass   21,981   008_second_whole_signoff.rst
009 IR drop, scratch           +60.8       0      +6.5    0 edges  n/a    21,981   009_ir_drop_attempts.rst
010 power grid below M8        +49.8       0      n/a     0 edges  pass   21,981   010_power_grid_below_m8.rst
011 frozen outline, stopped    +41.3       0      +6.7    0 edges  n/a    21,981   011_frozen_outline_whole_run.rst
012 line rate, 4th attempt     +9.8 at GR  0      n/a     31 edges n/a    25,729   012_line_rate_descriptors_out_of_pool.rst
013 shift-mode hold round      +48.2       0      +12.3   0 edges  n/a    21,981   013_shift_mode_hold_eco.rst
014 release run, whole         +50.5       0      +8.2    0 edges  pass   21,981   014_release_run.rst
018 release 1.1 run, whole     +50.5       0      +8.2    0 edges  pass   21,981   018_release_1_1_run.rst
019 clock gates, whole run     +35.4       0      +8.0    0 edges  pass   19,519   019_release_1_2_clock_gates.rst
020 release 1.2 run, whole     +24.6       0      +8.0    0 edges  pass   19,519   020_release_1_2_run.rst
021 release 1.3 run, whole     +30.4       0      +6.8    0 edges  pass   21,967   021_release_1_3_descriptor_store.rst
022 seven defects, whole       +47.8       0      +7.8    0 edges  pass   21,905   022_defects_of_release_1_3.rst
023 clock margin, own checks   +30.1       0      +8.1    0 edges  0      21,958   023_clock_insertion_margin.rst
024 line rate, whole           +27.1       0      +4.5    0 edges  pass   22,041   024_line_rate_and_replay_order.rst
025 ACK bound and drops, whole +48.9       0      +7.6    0 edges  pass   22,057   025_ack_bound_and_drop_withdrawal.rst
=== ========================== =========== ====== ======= ======== ====== ======== ================================

Area is the synthesized area, the 14 macros included. Hold is judged only after
routing.
Records 007, 008, 014, 018, 019, 020, 021, 022, 024 and 025 give the sign-off's worst over SS,
TT and FF and both modes; the others give the flow's own figures. Record 004 holds
the bench's line-rate attempts, and records 015 and 017 the bench runs that
catch four more mutants.

``runs/signoff.csv`` holds the main figures of the sign-off for the final
database of record 025, written by ``signoff run --record`` on the items that
yield them (bench, size, placement, routing, power, slack, constrained,
exceptions). The sign-off's record check compares later runs with it.
