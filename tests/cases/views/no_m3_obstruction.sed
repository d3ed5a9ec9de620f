# M3 left out of the obstructions
/^  OBS$/,/^  END$/ {
  /^    LAYER M3 ;$/ {
    N
    d
  }
}
