# timing of the hand-off views, sourced by flow/6_3_views.tcl once the layout and its constraints are read:
# the router's timer by default times the inputs of a gate that carry one signal as switching together, which
# shortens early delays through AO22 and AO32 cells by up to 12 ps at SS; the sign-off's timer takes them one by
# one, and the views must time the ports as the sign-off times the layout
set_joint_inputs 0
