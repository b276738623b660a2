source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $build_dir/final.def

# The supply pins and straps on M8 would cover the logic, so the picture leaves them out. The die is twice as
# tall as wide, so a width of 280 pixels keeps the long side under 600 and the file small.
save_image -width 280 -display_option {Layers/M8 false} $build_dir/layout.png
