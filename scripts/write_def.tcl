read_db build/place/gunnel_rc.odb
write_def build/place/gunnel_rc.def
