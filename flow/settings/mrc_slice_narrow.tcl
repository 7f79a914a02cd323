# NARROW DERIVATIVE
# FLOORPLAN
# The banks stand in two columns of four, at the west and east edges, around
# one band of cells. The height is four banks and the gaps below, between and
# above them. The width is both columns and the band, whose width is set by
# the utilization target: the first placement, 1,440 sites wide, held
# 4,310 um2 of cells and taps, which 1,400 sites put at 52.2%.
set floorplan(sites) 1400                  ;# 75.6 um, a multiple of 0.432 um so that the east pins sit on the top's M4/M5 grid
set floorplan(rows) 680                    ;# 183.6 um, a multiple of 2.16 um, the row height and M4 pitch
set floorplan(bank_y) {2.64 48.0 93.36 138.72}   ;# rows of banks from the south, 45.36 um apart
set floorplan(pin_pitch) 2                 ;# M4 tracks from one port to the next
set floorplan(pin_clearance) 3             ;# M4 tracks kept free beside a bank or die edge
set floorplan(pin_grid) 0.048              ;# M4 and M5 pitch

# Gaps. The 121 inputs cross the west column and the 57 outputs the east one
# in the five gaps. The banks are 45.36 um apart, a multiple of the row height
# and of the M4 pitch, so that the bank pins sit on M4 tracks and every gap
# meets the rails alike. That leaves 3.36 um gaps between the banks (70 M4
# tracks), 2.64 um below the columns and 2.88 um above them. At two tracks a
# port, less the gap strap and the free tracks at the edges, the gaps hold
# 23, 29, 29, 29 and 24 ports. The wires through a middle gap also have its
# 87 M2 tracks, so they take under a fifth of the gap's tracks.
set floorplan(pin_channel) 6.0             ;# um of band along each column, from the bank edge
set floorplan(channel_density) 35.0        ;# percent, the placer's ceiling along the bank pins
set floorplan(channel_reach) 0.0

# Bank to slot: column, then row from the south. The west column is mirrored
# (pins east), the east one is not (pins west), so every bank faces the band.
# The decision bank feeds the widest window registers and stands in a middle
# row.
set floorplan(bank_slots) {
  0 {west 0}  2 {west 1}  4 {west 2}  6 {west 3}
  1 {east 0}  3 {east 1}  7 {east 2}  5 {east 3}
}

# The floorplan places every port in its gap, in name order, so the pins stay
# where the top's channels expect them whatever the placement does.
set floorplan(pin_positions) gaps

# POWER
# No row crosses a column, so one M4 pair in each gap joins the straps over
# the banks to the band's grid. The pair repeats at the bank pitch, clear of
# the bank halos and 0.06 um or more from the M2 rails.
set power(m4_width) 0.024
set power(m4_spacing) 0.072
set power(m4_pitch) 45.36
set power(m4_offset) 0.924               ;# centre of the first strap, on an M4 track

# PLACEMENT
# The global-route stage's electrical repair also runs at placement and after
# the tree, so that those stages time the nets as global routing will.
set place(electrical_repair) 1

# SCAN
# The scan inputs share the north gap, so a chain can start some 90 um from
# its port. A buffer at each port keeps the port off the flop, as sign-off
# asks of every switching port.
set scan(input_buffers) 1

# CLOCK TREE
set cts(electrical_repair) 1
