# Every supply shape joined to the grid, or the flow stops
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
