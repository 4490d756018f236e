# Eldorado-BAC DEF of a final database

read_db $::env(HANDOFF_DB)
write_def $::env(HANDOFF_DEF)
puts "handoff: wrote $::env(HANDOFF_DEF)"
