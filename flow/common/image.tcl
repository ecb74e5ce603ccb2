# Layout picture
read_db $::env(IMAGE_ODB)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
