# FLOORPLAN TARGETS
set ::rpe_utilization 0.54       ;# cells and macros over the core
set ::rpe_aspect 1.6             ;# width over height, of the core and of the die
# The margins keep the aspect ratio, so the die is 1.6:1 like the core: 64 sites of
# 54 nm are 1.6 times eight rows of 270 nm.
set ::rpe_margin_x 3.456         ;# die edge to core, 64 sites
set ::rpe_margin_y 2.16          ;# die edge to core, 8 rows
# Macros snap to the 48 nm M4 pitch in y, so the core spans whole multiples of eight rows
# (2.16 um) and the tiers can sit flush with its south and north edges.
set ::rpe_height_step 2.16

# PROCESS MONITOR KEEP-OUT
set ::rpe_keepout_size 24.0
set ::rpe_keepout_x 0.40         ;# centre, share of the die width from the west edge
set ::rpe_keepout_y 0.60         ;# centre, share of the die height from the south edge
set ::rpe_keepout_halo 2.0

# CLOCK ENTRY
set ::rpe_clock_x 0.50           ;# clk pin on the north edge, share of the die width from the west edge

# MACRO TIERS
set ::rpe_channel 6.0            ;# routing channel between the two macros of a facing pair
set ::rpe_row_halo 2.0           ;# rows kept this far from macros
set ::rpe_row_min 14.0           ;# shorter row pieces would get no tap, so they go
set ::rpe_ram_width 16.72        ;# fakeram_256x128
set ::rpe_ram_height 84.0
set ::rpe_rf_width 8.36          ;# fakeregfile_64x64
set ::rpe_rf_height 28.0
set ::rpe_hash_pairs 2
set ::rpe_feature_pairs 4
set ::rpe_acc_pairs 4

# Widths of the south tier and its two groups. The groups meet back to back under the keep-out.
set ::rpe_ram_pair [expr {2 * $::rpe_ram_width + $::rpe_channel}]
set ::rpe_hash_width [expr {$::rpe_hash_pairs * $::rpe_ram_pair}]
set ::rpe_feature_width [expr {$::rpe_feature_pairs * $::rpe_ram_pair}]
set ::rpe_rf_pair [expr {2 * $::rpe_rf_width + $::rpe_channel}]
