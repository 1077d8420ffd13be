read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# Cells are drawn only where they are at least a pixel high, so the block is
# drawn large and then scaled down. Supply wires, pin shapes and names are
# left out.
set full [file rootname $::env(OUTPUT_PNG)]_full.png
save_image -width 2400 \
  -display_option {{Shape Types/Pins} false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $full
exec convert $full -resize 1200x $::env(OUTPUT_PNG)
file delete $full
