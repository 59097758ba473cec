# Layout step as DEF

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "write_def: $::env(LAYOUT_ODB) -> $::env(LAYOUT_DEF)"
