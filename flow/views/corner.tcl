# one corner's libraries and the final layout
proc load_corner {corner} {
  set variable [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach file $::env($variable) { read_liberty $file }
  read_db $::env(VIEWS_DB)
}
