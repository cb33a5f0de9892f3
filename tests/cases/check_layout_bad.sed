# A placed DEF with three faults that the layout check must report: the plan macro turned R180,
# the fit history macro without its halo, and spot_ack moved from the east edge to the west.
/u_tracker\/u_plan\/g_512x64.u_sram\/u_macro / s/) N + HALO/) S + HALO/
/u_tracker\/u_fit_history\/g_512x64.u_sram\/u_macro / s/ + HALO [0-9]* [0-9]* [0-9]* [0-9]*//
/^    - spot_ack /,/;/ s/FIXED ( [0-9]* /FIXED ( 0 /
