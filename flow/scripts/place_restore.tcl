# restore channel blockages
set block [ord::get_db_block]
foreach box $::channel_blockages {
  odb::dbBlockage_create $block {*}$box
}

source [file join [file dirname [info script]] scan_stitch.tcl]
