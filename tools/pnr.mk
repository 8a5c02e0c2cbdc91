# LAYOUT TOOLS
# Place and route runs in laypnr, which takes OpenROAD's commands. It draws no
# pictures, so openroad reads the DEF for those.
PNR_RUN = laypnr -no_splash -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# HOOKS
export PNR_CTS_HOOK := tools/pnr_cts.tcl
export PNR_ROUTE_USAGE_HOOK := tools/route_usage_hook.tcl
