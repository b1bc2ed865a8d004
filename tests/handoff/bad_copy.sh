# ==============================================================================
# bad_copy.sh
# Copy of the hand-off sets for the check's bad-input tests
# ==============================================================================

# Sourced by each test with name, handoff and out set. Large files are
# linked, and a file that the test changes must be copied with own_copy.

copy_sets() {
  for level in fbc_part fbc_top; do
    if [ ! -f "$handoff/$level/SHA256SUMS" ]; then
      echo "$name: $handoff/$level holds no hand-off set"
      exit 1
    fi
  done
  rm -rf "$out"
  for level in fbc_part fbc_top; do
    mkdir -p "$out/$level"
    for file in "$handoff/$level"/*; do
      ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$out/$level/"
    done
  done
}

own_copy() {
  rm "$out/$1"
  cp "$handoff/$1" "$out/$1"
}

# Checksums are made again, so that only the check under test can catch the
# change.
reseal() {
  for level in fbc_part fbc_top; do
    (cd "$out/$level" && sha256sum $(ls | grep -v '^SHA256SUMS$') > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS)
  done
}

# The check must fail, and its report must hold the expected fault.
expect_fault() {
  if ${MAKE:-make} --no-print-directory handoff-check HANDOFF_DIR="$out" HANDOFF_CHECK_DIR="$out/check" \
       > "$out/check.log" 2>&1; then
    echo "$name: the check passed on $out"
    exit 1
  fi
  if ! grep -F -q "$1" "$out/check.log"; then
    echo "$name: the check failed, but without '$1' ($out/check.log)"
    exit 1
  fi
  grep -F "$1" "$out/check.log" | head -1
  echo "$name: caught"
}
