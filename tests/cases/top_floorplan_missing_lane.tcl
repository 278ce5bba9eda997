# lanes: lane 3 left out of the top, which leaves one channel fewer to measure.
odb::dbInst_destroy [[ord::get_db_block] findInst u_lane3]
