# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set top        $env(SYNTH_TOP)
set file_list  $env(SYNTH_FILES)
set sdc        $env(SYNTH_SDC)
set netlist    $env(SYNTH_OUT)
set reports    $env(SYNTH_REPORTS)
set platform   $env(PLATFORM_DIR)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set extra_libs [expr {[info exists env(SYNTH_EXTRA_LIBS)] ? $env(SYNTH_EXTRA_LIBS) : ""}]
set effort     [expr {[info exists env(SYNTH_EFFORT)] ? $env(SYNTH_EFFORT) : "medium"}]

file mkdir $reports
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, three thresholds. RVT comes first because the first library
# sets the units.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$cell_libs

# Macros last: the SRAMs, and at the top the lane's own view
foreach macro $env(SYNTH_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib $extra_libs {
    read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Fractional-drive cells crowd the pins of a 56% floorplan. DFFHQx4 and
# DFFLQx4 have no scan twin, and scan flops, clock gates and latches are
# placed by the flow or by the RTL, never inferred.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Flops and the reset synchronizer stay in LVT, the threshold that the clock
# tree uses, so that their clock-to-output does not vary across the design.
foreach vt {R SL} {
    lappend barred DFF*_ASAP7_75t_$vt
}
set_dont_use $barred

# Inferred clock gates take one named cell (SYNTH_CLOCK_GATE), and at most
# SYNTH_GATE_BITS registers each. Synthesis ties their SE pins low, and the
# scan swap moves them to scan_en.
set clock_gate [expr {[info exists env(SYNTH_CLOCK_GATE)] ? $env(SYNTH_CLOCK_GATE) : ""}]
set gate_bits  [expr {[info exists env(SYNTH_GATE_BITS)] ? $env(SYNTH_GATE_BITS) : 0}]
if {$clock_gate ne ""} {
    set_dont_use -unless_named $clock_gate
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A file list as simulators read it: one source a line, +incdir+, and
# nested lists by -f, with paths from the project's root
proc read_file_list {path} {
    set files {}
    set include_dirs {}
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        set line [string trim [regsub {//.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^-f\s+(\S+)$} $line -> nested]} {
            lassign [read_file_list $nested] more_files more_dirs
            lappend files {*}$more_files
            lappend include_dirs {*}$more_dirs
        } elseif {[regexp {^\+incdir\+(.+)$} $line -> dir]} {
            lappend include_dirs $dir
        } else {
            lappend files $line
        }
    }
    return [list $files $include_dirs]
}

lassign [read_file_list $file_list] sources include_dirs
set rtl_options [list -top $top]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$sources

if {[info exists env(SYNTH_RESETS)]} {
    set_reset_inputs $env(SYNTH_RESETS)
}

# Registers pair by name with the RTL for sign-off's register checks and
# for eqcheck, and keep their polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc
if {$clock_gate ne ""} {
    set_clock_gating -cells $clock_gate -max_bits $gate_bits
}
synthesize -effort $effort -stages $reports/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $netlist
if {$clock_gate ne ""} {
    write_hints $reports/hints
}
report_results               > $reports/synth_results.txt
report_cell_usage            > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_check_types           > $reports/synth_electrical.txt
