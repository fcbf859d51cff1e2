# Aspect of the top, three engines wide and two high around the hub, as
# flow/top_outline.tcl draws it, for an engine core of a given size. The
# settings are the engine's flow settings CORE_MARGIN and SGM_TOP_*; the
# 0.27 um is the top's spare row.
proc top_aspect {settings core_width core_height} {
  set margin [dict get $settings CORE_MARGIN]
  set top_margin [dict get $settings SGM_TOP_MARGIN]
  set width [expr {3 * ($core_width + 2 * $margin) + 2 * [dict get $settings SGM_TOP_CHANNEL] + 2 * $top_margin}]
  set height [expr {[dict get $settings SGM_TOP_STRIP] + 2 * ($core_height + 2 * $margin) \
    + [dict get $settings SGM_TOP_HUB] + 0.27 + 2 * $top_margin}]
  return [expr {$width / $height}]
}
