# Liberty at the slow corner

foreach file [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $file
}
