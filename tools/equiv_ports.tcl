lassign $argv source_file target_file
set ports [lrange $argv 2 end]

set channel [open $source_file r]
set text [read $channel]
close $channel

# The check compares no output that the RTL lacks, so each port named here
# becomes a plain wire of the top module and keeps its drivers.
foreach port $ports {
  set declaration "\\n\\s*output\\s+(\\\[\[0-9\]+:\[0-9\]+\\\]\\s+)?$port\\s*;"
  if {![regexp -- $declaration $text whole range]} {
    error "$source_file declares no output $port"
  }
  set text [regsub -- $declaration $text "\n wire $range$port;"]

  # PORT LIST
  set listed "\\(\[^()\]*?\\)\\s*;"
  if {![regexp -indices -- "module\\s+\\S+\\s*$listed" $text whole]} {
    error "$source_file has no port list"
  }
  lassign $whole first last
  set header [string range $text $first $last]
  set header [regsub -- "\\s*\\m$port\\M\\s*,\\s*" $header " "]
  set header [regsub -- ",\\s*\\m$port\\M\\s*\\)" $header ")"]
  if {[regexp -- "\\m$port\\M" $header]} {
    error "$source_file keeps $port in its port list"
  }
  set text [string replace $text $first $last $header]
}

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
