# Belfry-CPD layout picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw cells, macros and the signal and clock wires, without the power grid
# The cells show only at a fine resolution; make shrinks the image afterwards.
save_image -resolution 0.06 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
