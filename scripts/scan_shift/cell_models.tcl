# Kit cell models for every threshold flavour

lassign $argv model_folder output
set sources [lsort [glob -nocomplain $model_folder/asap7sc7p5t_*_RVT_*.v]]
lappend sources $model_folder/empty.v
if {[llength $sources] < 5 || ![file exists [lindex $sources end]]} {
  puts "cell_models: FAIL, the kit's cell models are missing from $model_folder"
  exit 1
}

set handle [open $output w]
puts $handle "// Written by scripts/scan_shift/cell_models.tcl from the kit's RVT models"
puts $handle "`timescale 1ns/10ps"
set written {}
set modules 0
foreach source $sources {
  set input [open $source]
  set kind ""
  while {[gets $input line] >= 0} {
    if {$kind eq ""} {
      if {[regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
        set unit [list $line]
      }
      continue
    }
    lappend unit $line
    if {![regexp "^\\s*end$kind" $line]} {
      continue
    }

    # write a primitive once and a module once for each flavour
    # The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells
    # have the same functions, so each model is written again under their names.
    set text [join $unit \n]
    if {$kind eq "primitive"} {
      if {![dict exists $written $name]} {
        dict set written $name 1
        puts $handle $text
      }
    } else {
      foreach flavour {R L SL} {
        set renamed [regsub {_R$} $name _$flavour]
        if {[dict exists $written $renamed]} {
          continue
        }
        dict set written $renamed 1
        incr modules
        puts $handle "`celldefine"
        puts $handle [regsub "^(\\s*module\\s+)$name\\y" $text "\\1$renamed"]
        puts $handle "`endcelldefine"
      }
    }
    set kind ""
  }
  close $input
}
close $handle
puts "cell_models: $modules cell models from [llength $sources] files in $output"
