# Checks that end each layout stage

# Every stage ends on clocked registers and timed endpoints; once the grid is
# in, also on its connectivity, and after detailed placement on legal cells.
# Between the swap and the stitch the scan inputs are open, so those stages
# leave out the timed endpoints.
set stage_checks {
  floorplan             {clocked timed}
  tapcell               {clocked timed}
  pdn                   {clocked timed power_grid}
  pins                  {clocked timed power_grid}
  scan_swap             {clocked power_grid}
  global_place_initial  {clocked}
  scan_stitch           {clocked}
  global_place          {clocked timed}
  repair_design         {clocked timed}
  detail_place          {clocked timed placement power_grid}
  views                 {}
}
check_run [dict get $stage_checks $::env(STAGE)]
