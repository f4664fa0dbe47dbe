# BIST select
# Bit 1 of the BIST controller's state is its grant (bist_en), which steers every wrapper's BIST mux.
# The register's output may be inverting (QN), so the values for off and on follow the pin.
set bist_select [get_pins -quiet -of_objects [get_cells -quiet {u_mbist.state[1]$*}] -filter "direction == output"]
if {[llength $bist_select] != 1} {
    error "BIST select: expected one output pin on register u_mbist.state\[1\], found [llength $bist_select]"
}
set bist_off [string match *QN [get_full_name $bist_select]]
set bist_on [expr {!$bist_off}]
