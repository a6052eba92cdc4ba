# ============================================================================
# check.tcl : inputs and result line of the target checks
# ============================================================================

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
proc finish_check {name pass figure limit} {
    puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $figure $limit"
    exit [expr {$pass ? 0 : 1}]
}

# A check that cannot read its inputs or measure its figure fails.
proc fail_check {name reason limit} {
    puts stderr "$name: $reason"
    puts "CHECK $name FAIL none $limit"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc input_value {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        error "$variable is not set"
    }
    return [string trim $::env($variable)]
}

proc input_files {variable} {
    set paths [input_value $variable]
    foreach path $paths {
        if {![file isfile $path] || ![file readable $path]} {
            error "$variable names $path, which cannot be read"
        }
    }
    return $paths
}

proc input_file {variable} {
    set paths [input_files $variable]
    if {[llength $paths] != 1} {
        error "$variable must name one file, not [llength $paths]"
    }
    return [lindex $paths 0]
}

proc optional_files {variable} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        return {}
    }
    return [input_files $variable]
}

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc platform_dir {} {
    set platform [input_value PLATFORM_DIR]
    if {![file isdirectory $platform]} {
        error "PLATFORM_DIR $platform is no folder"
    }
    return $platform
}

# Technology, the standard cells in all three thresholds, then macros
proc read_kit_lefs {macro_lefs} {
    set platform [platform_dir]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# Standard cells of one corner (SS, FF or TT) in all three thresholds, then
# macros
proc read_kit_liberty {tag macro_libs} {
    set folder [platform_dir]/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        foreach group [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                           AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty $folder/asap7sc7p5t_$group
        }
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
