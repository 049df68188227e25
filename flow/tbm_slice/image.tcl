# Picture of the placed slice, drawn by KLayout from a DEF of the database

read_db $::env(RESULTS_DIR)/3_place.odb
set folder [file dirname $::env(TBM_IMAGE)]
write_def $folder/tbm_slice_placed.def

exec klayout -zz -r $::env(TBM_ROOT)/flow/common/layout_image.py \
  -rd layout=$folder/tbm_slice_placed.def \
  -rd lefs=[join [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] ,] \
  -rd layers=$::env(PLATFORM_DIR)/KLayout/asap7.lyp \
  -rd image=$::env(TBM_IMAGE) >@ stdout 2>@ stderr
