# Picture of a stage's database, drawn as the final stage draws the routed block: power grid,
# fill, M8 and M9 left out. PICTURE_DB names the database and PICTURE_OUT the PNG file.
source flow/common.tcl
source flow/$design/backend.tcl
read_stage $::env(PICTURE_DB)

set hidden {}
foreach option {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M8 Layers/M9} {
  lappend hidden -display_option [list $option false]
}
save_image -width 600 {*}$hidden $::env(PICTURE_OUT)
