# Worst setup and hold slack of each port group of the routed top, one corner a session
set database $::env(DB)
set parasitics $::env(SPEF)
foreach file [list $database $parasitics] {
  if {![file isfile $file]} {
    error "port_budgets: missing $file"
  }
}
source flow/tcl/load.tcl
read_db $database
read_spef $parasitics
set ::clock_tree_built 1
set ::no_flow_margins 1
source scripts/read_constraints.tcl
set_propagated_clock [all_clocks]
# the SDC's set_load is timed wrongly until the SPEF is read again
read_spef $parasitics

# Port groups
# Direction, ports, and whether a hold check is expected
set groups {
  solver_inputs  from {solver_in_valid solver_in_data[*] solver_in_last solver_out_ready} 1
  solver_outputs to   {solver_in_ready solver_out_valid solver_out_data[*] solver_out_last} 1
  csr_inputs     from {csr_req csr_we csr_addr[*] csr_wdata[*]} 1
  csr_outputs    to   {csr_ack csr_rdata[*]} 1
  scan_in        from {scan_in[*]} 1
  scan_out       to   {scan_out[*]} 1
  resets         from {core_rst_n cfg_rst_n} 1
}
puts [format "%-15s %-5s %12s  %s" group check "slack (ps)" "start -> end"]
foreach {group direction patterns hold} $groups {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "port_budgets: $group matches no port"
  }
  foreach {path_delay label} {max setup min hold} {
    set paths [find_timing_paths -$direction $ports -path_delay $path_delay -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
      if {$path_delay eq "min" && !$hold} {
        puts [format "%-15s %-5s %12s  %s" $group $label none "no hold path, as the SDC intends"]
        continue
      }
      error "port_budgets: no $label path for $group at $corner"
    }
    set path [lindex $paths 0]
    puts [format "%-15s %-5s %12.1f  %s -> %s" $group $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "PORT BUDGETS $corner DONE"
