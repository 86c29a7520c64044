# INPUTS FROM MAKE
set template     $::env(EQUIV_TEMPLATE)
set work_dir     [file normalize $::env(EQUIV_DIR)]
set reference    $::env(EQUIV_REFERENCE)
set netlist      $::env(EQUIV_NETLIST)
set stages       $::env(EQUIV_STAGES)
set scan_outputs $::env(EQUIV_SCAN_OUTPUTS)
set liberty      $::env(EQUIV_LIBERTY)
set threads      $::env(EQUIV_THREADS)
set wall_seconds $::env(EQUIV_WALL_SECONDS)

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

foreach path [list $template $reference $reference.boxes $netlist] {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}
if {![file isfile $stages/ladder.txt]} {
  error "missing synthesis stages in $stages"
}

# WORK FOLDER
# The checker refuses inputs in its own folder, so they go one level down.
file delete -force $work_dir
file mkdir $work_dir/in
file copy $reference $work_dir/in/ref.v
file copy $reference.boxes $work_dir/in/ref.v.boxes

# STAGES
# A stage names the black boxes but does not declare them, so each stage
# netlist gets the boxes' declarations appended.
set boxes [read_text $reference.boxes]
file mkdir $work_dir/in/stages
foreach path [glob -directory $stages *] {
  set copy $work_dir/in/stages/[file tail $path]
  if {[file extension $path] eq ".v"} {
    write_text $copy "[read_text $path]\n$boxes"
  } else {
    file copy $path $copy
  }
}

# NETLIST WITHOUT SCAN OUTPUTS
# The chains are stitched in the layout and the RTL ties these outputs low,
# so they leave the reference and the netlist alike. Each becomes a wire.
set text [read_text $netlist]
if {![regexp -indices {module\s+\w+\s*\(([^;]*)\)\s*;} $text -> header]} {
  error "no module header in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$header] ,] {
  lappend ports [string trim $port]
}
foreach port $scan_outputs {
  set declaration [format {(\n\s*)output(\s*\[[^\]]*\])?\s+%s\s*;} $port]
  if {[lsearch -exact $ports $port] < 0 || [regexp -all $declaration $text] != 1} {
    error "$netlist has no single output $port"
  }
  set ports [lsearch -all -inline -exact -not $ports $port]
  set text [string replace $text {*}$header [join $ports ",\n    "]]
  regexp -indices {module\s+\w+\s*\(([^;]*)\)\s*;} $text -> header
  regsub $declaration $text "\\1wire\\2 $port;" text
}
write_text $work_dir/in/net.v $text

# JOB FILE
set names {}
foreach path $liberty {
  lappend names '[file normalize $path]'
}
set job [string map [list @LIBERTY@ [join $names ", "] @THREADS@ $threads @WALL_SECONDS@ $wall_seconds] \
           [read_text $template]]
if {[regexp {@[A-Z_]+@} $job word]} {
  error "$template: $word is not filled"
}
write_text $work_dir/job.yaml $job
