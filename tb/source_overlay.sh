# Sources from an overlay folder

# Take each entry of the array files from $SOURCE_OVERLAY where the overlay holds it; fails on an overlay
# that is not a folder or holds none of them
overlay_sources() {
  [ -n "${SOURCE_OVERLAY:-}" ] || return 0
  if [ ! -d "$SOURCE_OVERLAY" ]; then
    echo "source overlay $SOURCE_OVERLAY is not a folder"
    return 1
  fi
  local overlaid=0 index
  for index in "${!files[@]}"; do
    if [ -f "$SOURCE_OVERLAY/${files[$index]}" ]; then
      files[$index]="$SOURCE_OVERLAY/${files[$index]}"
      echo "reading ${files[$index]}"
      overlaid=$((overlaid + 1))
    fi
  done
  if [ $overlaid -eq 0 ]; then
    echo "source overlay $SOURCE_OVERLAY holds none of the sources"
    return 1
  fi
}
