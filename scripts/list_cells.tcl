# Instance name and master of every cell in a database, one a line.
read_db $::env(CHECK_DB)
set file [open $::env(CHECK_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
