# CHECKPOINT
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
