# Placement picture for the documents: banks, cells and pins without wires

read_db $::env(PICTURE_DESIGN)
save_image -width 1600 -display_option {Nets/* false} -display_option {Misc/Instances/Names false} \
  -display_option {Instances/StdCells/* true} $::env(PICTURE_FILE)
