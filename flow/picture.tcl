# Eldorado-BAC picture of the placed design

source flow/common.tcl
read_db $flow_dir/3_3_detail_place.odb

# Show cells, macros, blockages and pins, without taps, supplies and names
file mkdir $flow_dir/images
save_image -width 2400 \
  -display_option {Instances/Physical/Welltap false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $flow_dir/images/placed.png
puts "picture: wrote $flow_dir/images/placed.png"
