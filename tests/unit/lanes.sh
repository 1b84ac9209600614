# Lane count of a unit run

# Sourced by the unit scripts. The header's default applies unless LANES is set, and only then
# is the define passed, because it overrides the header. Set header first where the working
# folder is not the repository root.
header=${header:-rtl/tce_params.vh}
if [ -n "${LANES:-}" ]; then
  lanes=$LANES
  lanes_define="+define+TCE_LANES=$LANES"
  lanes_source="LANES in the environment"
else
  lanes=$(sed -n 's/^`define TCE_LANES \([0-9][0-9]*\) *$/\1/p' "$header")
  lanes_define=""
  lanes_source="the header's default"
  if [ -z "$lanes" ]; then
    echo "FAIL no TCE_LANES default found in $header"
    exit 1
  fi
fi
echo "LANES $lanes from $lanes_source"
