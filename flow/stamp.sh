#!/bin/sh
# Rewrite a stage's key only when its inputs' content changes

key=$1
shift
mkdir -p "$(dirname "$key")"
{
  printf '%s\n' "$STAMP_WORDS"
  for file in "$@"; do
    if [ -f "$file" ]; then
      sha256sum "$file"
    else
      echo "missing $file"
    fi
  done
} > "$key.new"
if cmp -s "$key.new" "$key"; then
  rm "$key.new"
else
  mv "$key.new" "$key"
  echo "inputs of $(basename "$key" .key) changed"
fi
