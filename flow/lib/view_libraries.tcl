# LIBRARIES OF A HOLD VIEW
# write_timing_model in this OpenROAD writes one table for each clock-to-output arc, and fills it from the
# late analysis. Within one corner the late analysis differs from the early one by the Liberty pins'
# capacitance ranges: ASAP7's cells give each input a rise_capacitance_range and a fall_capacitance_range
# about 20% wide, and the early analysis loads every net with the lower end. At FF that put the partition's
# clock-to-output arcs 11 to 17 ps after the earliest arrival at its outputs (vrd_data[12]: 200.7 ps early,
# 211.7 ps late, 212.8 ps in the view), so a top timed on that view read hold on the paths out of the
# partition up to 17 ps better than flat timing did.
# The FF view serves hold. Its session reads copies of the cell libraries whose capacitance ranges end at
# their lower value, so that the late analysis equals the early one and the view carries the early arrivals.
# Setup at FF, which that view then reads a few percent short, is not a binding check (setup is judged
# at SS).

# Writes a copy of each Liberty file into folder, both ends of every capacitance range set to its lower
# value, and returns the copies' paths. Files without a range are returned as they are.
proc vl_early_capacitance_libraries { files folder } {
  file mkdir $folder
  set copies {}
  set ranges 0
  foreach path $files {
    if { [string match *.gz $path] } {
      set stream [open $path rb]
      set text [encoding convertfrom utf-8 [zlib gunzip [read $stream]]]
    } else {
      set stream [open $path r]
      set text [read $stream]
    }
    close $stream
    set count [regsub -all {(\m(?:rise|fall)_capacitance_range\s*\(\s*)([-0-9.eE+]+)(\s*,\s*)[-0-9.eE+]+(\s*\))} \
      $text {\1\2\3\2\4} text]
    if { $count == 0 } {
      lappend copies $path
      continue
    }
    incr ranges $count
    set copy [file join $folder [regsub {\.gz$} [file tail $path] {}]]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    lappend copies $copy
  }
  if { $ranges == 0 } {
    utl::error FLW 70 "no capacitance range in the libraries of the hold view"
  }
  utl::info FLW 71 "hold view: $ranges capacitance ranges set to their lower end in [llength $files] libraries"
  return $copies
}
