# ----------------------------------------------------------------
# fill.tcl  filler cells in the gaps of the rows
# ----------------------------------------------------------------

source flow/setup.tcl
read_db $build_dir/11_detail_route.odb

# Plain fill only: decap cells break the kit's rule M1.b.
filler_placement $tech_fill_cells
global_connect
check_placement -verbose

save_stage 12_fill
