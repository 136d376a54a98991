# Withdrawn macro check

set withdrawn fakeram7_64x256

if {[llength $argv] == 0} {
  puts "usage: tclsh flow/common/check_withdrawn.tcl FILE..."
  puts "FAIL: no netlist or view given"
  exit 1
}

# First and last lines of a whole text file, by kind
array set opening {v {^\s*module\M} lef {^\s*(VERSION|MACRO)\M} lib {^\s*library\s*\(}}
array set closing {v {^\s*endmodule\M} lef {^\s*END\s+LIBRARY\M} lib {^\s*\}\s*$}}
array set label {v Verilog lef LEF lib Liberty}

set found 0
set unreadable 0
foreach file $argv {
  set kind [string trimleft [file extension $file] .]
  if {![file isfile $file] || [file size $file] == 0} {
    puts "  $file: missing or empty"
    incr unreadable
    continue
  }

  # Search a GDS stream for the name as raw bytes, which finds every structure
  # name and reference, in overlapping blocks to keep memory small.
  if {$kind eq "gds"} {
    set channel [open $file rb]
    set header [read $channel 4]

    # Allow the zero padding that some writers add after ENDLIB
    seek $channel [expr {max(0, [file size $file] - 4096)}]
    set trailer [string trimright [read $channel] "\x00"]
    if {$header ne "\x00\x06\x00\x02" || [string range $trailer end-2 end] ne "\x00\x04\x04"} {
      puts "  $file: not a whole GDS stream (no HEADER or ENDLIB record)"
      incr unreadable
      close $channel
      continue
    }
    seek $channel 0
    set name_bytes [encoding convertto ascii $withdrawn]
    set overlap [expr {[string length $name_bytes] - 1}]
    set tail ""
    set offset 0
    set hits 0
    while {![eof $channel]} {
      set text $tail[read $channel 16777216]
      set start 0
      while {[set position [string first $name_bytes $text $start]] >= 0} {
        puts "  $file: byte [expr {$offset - [string length $tail] + $position}]: $withdrawn"
        incr hits
        set start [expr {$position + 1}]
      }
      set offset [expr {$offset + [string length $text] - [string length $tail]}]
      set tail [string range $text end-[expr {$overlap - 1}] end]
    }
    close $channel
    puts "Checked $file (GDS, $offset bytes): $hits mention(s)"
    incr found $hits
    continue
  }

  if {![info exists opening($kind)]} {
    puts "  $file: not a Verilog netlist, LEF, Liberty or GDS file"
    incr unreadable
    continue
  }
  set channel [open $file]
  set number 0
  set hits 0
  set opened 0
  set last ""
  while {[gets $channel line] >= 0} {
    incr number
    if {[string first $withdrawn $line] >= 0} {
      puts "  $file:$number: [string trim $line]"
      incr hits
    }
    if {!$opened && [regexp $opening($kind) $line]} {
      set opened 1
    }
    if {[string trim $line] ne ""} {
      set last $line
    }
  }
  close $channel
  if {!$opened || ![regexp $closing($kind) $last]} {
    puts "  $file: no line matches {$opening($kind)} or the last line does not match {$closing($kind)}, so the file is cut short or of another kind"
    incr unreadable
  }
  puts "Checked $file ($label($kind), $number lines): $hits mention(s)"
  incr found $hits
}

if {$found > 0 || $unreadable > 0} {
  puts "FAIL: $found mention(s) of the withdrawn macro $withdrawn, $unreadable file(s) missing or unreadable"
  exit 1
}
puts "PASS: none of [llength $argv] file(s) mentions $withdrawn"
