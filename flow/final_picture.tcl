# Eldorado-BAC picture of the routed block

source flow/common.tcl
read_db $flow_dir/6_final.odb

# Show cells, macros, wires and pins, without fill, taps, supplies and names
file mkdir $flow_dir/images
save_image -width 1000 \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $flow_dir/images/routed.png
puts "picture: wrote $flow_dir/images/routed.png"
