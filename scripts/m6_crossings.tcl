# M6 crossings per pin band, again on a saved global-route DEF

source $::env(LAYOUT_FLOW)/setup.tcl
file mkdir $layout/reports
source $::env(LAYOUT_FLOW)/bands.tcl
