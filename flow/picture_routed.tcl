# Routed layout picture for the documents: cells, banks and signal wires of the final database, supply wires hidden

read_db $::env(PICTURE_DESIGN)
save_image -width 2000 -display_option {Misc/Instances/Names false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
