# ==============================================================================
# layout_image.tcl     Small layout picture of a placed level
# ==============================================================================

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set die   [$block getDieArea]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 740.0}]

# The rails show little at this scale and double the file.
set raw $::env(IMAGE).raw.png
save_image -resolution $resolution -display_option {Layers/Metal1 false} $raw

# A palette of 64 colours keeps the picture small enough for the repository.
exec convert $raw -colors 64 -define png:exclude-chunks=date,time \
  -set comment "made by flow/scripts/layout_image.tcl from [file tail $::env(STAGE_IN)] of $::env(LEVEL)" \
  PNG8:$::env(IMAGE)
file delete $raw
puts "[file tail $::env(IMAGE)]: [file size $::env(IMAGE)] bytes"
