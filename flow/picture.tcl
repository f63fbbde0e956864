foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and signal routing; fillers and the supply straps above M7 would cover the rest
save_image -width 1400 \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V7 false} -display_option {Layers/V8 false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE)
