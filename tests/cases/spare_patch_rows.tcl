# ============================================================================
# spare_patch_rows.tcl : the rows of PATCH_LIST applied to the database
# ============================================================================

# The pins are rewired as the patch stage does it, with no wiring, so that
# the check judges the list against its own database.
source [file join $project_dir eco patch_list.tcl]

set block [ord::get_db_block]
set rows  [read_patch_list $::env(PATCH_LIST)]
lappend rows {*}[enable_rows $block $rows]
lassign [apply_patch_rows $block $rows] used_insts
puts "case: [llength $rows] rows of $::env(PATCH_LIST) applied on [llength $used_insts] cells"
