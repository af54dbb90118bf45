# Digest of a stage's database written as DEF, for comparing two builds of
# one commit. Reads $BUILD_DIR/$DIGEST_STAGE.odb and writes
# digests/$DIGEST_NAME.md5.
source [file join [file dirname [info script]] common.tcl]

set stage $::env(DIGEST_STAGE)
set name $::env(DIGEST_NAME)
read_db $build/$stage.odb
set def $build/digests/$name.def
write_def $def
set digest [lindex [exec md5sum $def] 0]
file delete $def
set out [open $build/digests/$name.md5 w]
puts $out "$digest $stage.odb"
close $out
