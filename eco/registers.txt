# Registers whose next state release 1.2 changes
u_lane_deskew.underflow*
