# Before global placement: the port buffers, with those of the target ports held in the east
# column (flow/top/east_column.tcl)
# The flow's own global placement step would buffer the ports after this hook, too late to hold
# them, so the buffers are made here with the flow's arguments and its own buffer_ports is turned
# off for this step.
source $::env(MIR_ROOT)/flow/top/east_column.tcl
if {$::env(DONT_BUFFER_PORTS)} {
  utl::error FLW 967 "east column: DONT_BUFFER_PORTS is set, so no target port buffers are made"
}
buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
set ::env(DONT_BUFFER_PORTS) 1
mir_east_hold
