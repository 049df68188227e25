# Picture of the placed or routed slice, drawn by KLayout from a DEF of the database

read_db $::env(RESULTS_DIR)/$::env(TBM_IMAGE_STAGE).odb
set def [file rootname $::env(TBM_IMAGE)].def
write_def $def

# routing layers to draw in colours of their own, as LAYER:RRGGBB, for a
# routed database
set wires [expr { [info exists ::env(TBM_IMAGE_WIRES)] ? $::env(TBM_IMAGE_WIRES) : "" }]

exec klayout -zz -r $::env(TBM_ROOT)/flow/common/layout_image.py \
  -rd layout=$def -rd wires=$wires \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
  -rd layers=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd image=$::env(TBM_IMAGE) >@ stdout 2>@ stderr
