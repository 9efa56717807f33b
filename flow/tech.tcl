set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set tech_dir [expr {[info exists env(TECH_DIR)] ? $env(TECH_DIR) : "build/tech"}]
file mkdir $tech_dir

proc read_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path wb]
  puts -nonewline $channel $text
  close $channel
}

# technology and cell views
set tech_lef $tech_dir/asap7_tech_1x_201209.lef
file copy -force $platform/lef/asap7_tech_1x_201209.lef $tech_lef

set cell_lefs {}
foreach vt {L SL} {
  set name asap7sc7p5t_28_${vt}_1x_220121a.lef
  file copy -force $platform/lef/$name $tech_dir/$name
  lappend cell_lefs $tech_dir/$name
}

# The register files have all their pins on one long edge on M4, a horizontal layer, so a
# quarter turn would leave every pin off the track direction. Drop R90 from their symmetry.
set macros {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
  set text [read_text $platform/lef/$macro.lef]
  if {![regexp -line {^\s*SYMMETRY\s[^;]*;} $text symmetry]} {
    error "$macro.lef: no SYMMETRY statement"
  }
  set text [string map [list $symmetry [regsub -all {\s+R90} $symmetry {}]] $text]
  write_text $tech_dir/$macro.lef $text
  lappend macro_lefs $tech_dir/$macro.lef

  file copy -force $platform/lib/NLDM/$macro.lib $tech_dir/$macro.lib
  lappend macro_libs $tech_dir/$macro.lib
}

# merged liberty, one file a corner
# The kit splits each Vt into five libraries with equal headers apart from template names and
# the default transition limit. The merged file keeps the strictest default and every template.
proc template_groups {header} {
  set groups {}
  foreach {group kind name} [regexp -all -inline -lineanchor \
      {^\s*(lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{[^\}]*\}} $header] {
    dict set groups $name [string trim $group]
  }
  return $groups
}

proc plain_header {header} {
  regsub -all -lineanchor {^\s*(lu_table_template|power_lut_template)\s*\(\s*\w+\s*\)\s*\{[^\}]*\}\n} $header {} header
  regsub -all -line {^\s*(library \(|/\* Models written|date :|default_max_transition :).*\n} $header {} header
  return [string trim $header]
}

set groups {AO INVBUF OA SEQ SIMPLE}
set cell_names {}
foreach corner {SS TT FF} {
  set header ""
  set templates {}
  set limit ""
  set bodies {}
  foreach vt {LVT SLVT} {
    foreach group $groups {
      set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $found] != 1} {
        error "expected one $group $vt $corner library, found: $found"
      }
      set text [read_text [lindex $found 0]]
      if {![regexp -indices -line {^\s*cell\s*\(} $text first]} {
        error "[lindex $found 0]: no cells"
      }
      set start [lindex $first 0]
      set own_header [string range $text 0 [expr {$start - 1}]]
      set stop [string last "\}" $text]
      lappend bodies [string range $text $start [expr {$stop - 1}]]

      if {$header eq ""} {
        set header $own_header
      } elseif {[plain_header $own_header] ne [plain_header $header]} {
        error "[lindex $found 0]: header differs from the first library of corner $corner"
      }
      dict for {name group_text} [template_groups $own_header] {
        if {[dict exists $templates $name] && [dict get $templates $name] ne $group_text} {
          error "template $name differs between the $corner libraries"
        }
        dict set templates $name $group_text
      }
      regexp -line {default_max_transition\s*:\s*([0-9.]+)} $own_header -> value
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }

  set name asap7sc7p5t_lvt_slvt_[string tolower $corner]
  regsub -line {^library \(\w+\)} $header "library ($name)" header
  regsub -line {(default_max_transition\s*:\s*)[0-9.]+} $header "\\1$limit" header
  set missing {}
  set own [template_groups $header]
  dict for {template group_text} $templates {
    if {![dict exists $own $template]} {
      append missing "  $group_text\n"
    }
  }
  set path $tech_dir/stdcells_[string tolower $corner].lib
  write_text $path "$header$missing[join $bodies {}]\}\n"
  set liberty($corner) $path

  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*(\w+)} [join $bodies {}]] {
    lappend names $name
  }
  set names [lsort $names]
  if {[llength [lsort -unique $names]] != [llength $names]} {
    error "$path: a cell is defined twice"
  }
  if {$cell_names ne "" && $names ne $cell_names} {
    error "$path: the corners do not hold the same cells"
  }
  set cell_names $names
}

# don't-use list
# The first two lines are the platform's own list. DFFHQx4, the falling-edge flops and the
# asynchronous set-reset flop have no SDFH twin, so the scan swap could not reach them.
# Latches are barred so that a stray RTL latch fails synthesis instead of mapping.
set dont_use_patterns {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_*
  DHL* DLL*
}
set dont_use {}
foreach pattern $dont_use_patterns {
  set matched [lsearch -all -inline -glob $cell_names $pattern]
  if {![llength $matched]} {
    error "don't-use pattern $pattern matches no cell"
  }
  lappend dont_use {*}$matched
}
set dont_use [lsort -unique $dont_use]

# clock tree cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_inverters {INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}

# ties, hold buffer and physical cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
foreach cell [concat $clock_buffers $clock_inverters [lindex $tie_high 0] [lindex $tie_low 0] $hold_buffer] {
  if {$cell ni $cell_names || $cell in $dont_use} {
    error "$cell is not a usable cell"
  }
}

set tap_cell TAPCELL_ASAP7_75t_L
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set lef_text [read_text [lindex $cell_lefs 0]]
foreach cell [concat $tap_cell $fill_cells] {
  if {![regexp -line "^MACRO $cell\$" $lef_text]} {
    error "$cell is not in [lindex $cell_lefs 0]"
  }
}

# settings for the stage scripts
# The cell library comes first in every list because OpenSTA takes the SDC units (ps, fF)
# from the first library read. The register-file views are in ns and pF.
set settings [list \
  tech_lef $tech_lef \
  cell_lefs $cell_lefs \
  macro_lefs $macro_lefs \
  synth_lib $liberty(SS) \
  lib_files [concat $liberty(SS) $macro_libs] \
  lib_files_ss [concat $liberty(SS) $macro_libs] \
  lib_files_tt [concat $liberty(TT) $macro_libs] \
  lib_files_ff [concat $liberty(FF) $macro_libs] \
  corners {ss tt ff} \
  site_name asap7sc7p5t \
  dont_use $dont_use \
  clock_buffers $clock_buffers \
  clock_root_buffer $clock_root_buffer \
  clock_inverters $clock_inverters \
  tie_high $tie_high \
  tie_low $tie_low \
  hold_buffer $hold_buffer \
  tap_cell $tap_cell \
  fill_cells $fill_cells \
  signal_min_layer M2 \
  signal_max_layer M7 \
  clock_min_layer M4 \
  supply_max_layer M9]

set tcl_lines {}
set make_lines {}
foreach {name value} $settings {
  set value [lrange $value 0 end]
  lappend tcl_lines [list set $name $value]
  lappend make_lines "[string toupper $name] := $value"
}
write_text $tech_dir/settings.tcl "[join $tcl_lines \n]\n"
write_text $tech_dir/settings.mk "[join $make_lines \n]\n"

puts "tech: [llength $cell_names] cells a corner, [llength $dont_use] barred, settings in $tech_dir"
