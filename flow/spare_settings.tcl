# Release 2.1's spare stage: release 2.0's settings
source [file dirname [info script]]/lowpower_settings.tcl
