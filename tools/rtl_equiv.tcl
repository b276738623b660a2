source flow/settings.tcl
set out [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set_thread_count $thread_count

read_liberty {*}$slow_libs
read_liberty {*}$memory_libs
read_rtl -top $design -parameter M=$taps {*}$rtl_files

# Registers keep their names, and only those that nothing reads go
set_register_policy keep
set_keep_registers

# GATES
# eqcheck takes no parameters on the instances of a candidate, so a reference of the text can't stand there,
# and the design stops at its first stage in single-bit gates instead
synthesize -dump blast=$out -stop_after blast

# A register's cell kind follows its enable, so the kind comes off the instance names to let the
# proof pair the registers of two texts by name
set in [open $out]
set text [read $in]
close $in
set renamed [regsub -all -line {^(\s+\\\$_\w+\s+\\\S+)\$_\w+(\s+\()} $text {\1\2} text]
if {!$renamed} {
  error "$out has no register cells"
}
set out_file [open $out w]
puts -nonewline $out_file $text
close $out_file
