# Scan shift simulation of a level in the Poppy simulator

SCAN_CELL_MODELS ?= $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_DIR ?= $(BUILD_DIR)/scan

# Chain trace through a netlist, from each scan_out bit back to its scan_in
# It prints "chain CHAIN FLOPS INVERTED TILES" a chain, and "CHAIN FLOP
# STORED_INVERTED" for each flop it passed to the file named by names. A
# tile instance adds the length and inversion given in tile_lengths and
# tile_inversions.
define scan_trace
BEGIN {
  RS = ";"
  split(tile_lengths, tile_length, " ")
  split(tile_inversions, tile_inversion, " ")
}

function clean(text) {
  gsub(/^[ \n\t]+|[ \n\t]+$$/, "", text)
  return text
}

# Split a connection into bits, most significant first
function bits(text, list,    count, i) {
  text = clean(text)
  if (text !~ /^\{/) {
    list[1] = text
    return 1
  }
  gsub(/^\{|\}$$/, "", text)
  count = split(text, list, ",")
  for (i = 1; i <= count; i++) {
    list[i] = clean(list[i])
  }
  return count
}

# Keep the cells that a chain can pass through
{
  text = $$0
  gsub(/[\n\t]+/, " ", text)
  sub(/^ +/, "", text)
  split(text, words, " ")
  cell = words[1]
  if (cell !~ /^(SDFH|BUF|HB|INV|CKINV|tce_tile)/) {
    next
  }
  instance = words[2]
  sub(/^\\/, "", instance)

  # Read the pin connections
  # Escaped names may hold brackets and dots, and end at the next blank.
  delete pin
  name = ""
  value = ""
  depth = 0
  escaped = 0
  for (i = index(text, "("); i <= length(text); i++) {
    c = substr(text, i, 1)
    if (escaped) {
      if (c == " ") escaped = 0
      value = value c
    } else if (c == "\\") {
      escaped = 1
      value = value c
    } else if (c == "(") {
      depth++
      value = ""
    } else if (c == ")") {
      if (depth == 2) pin[name] = value
      depth--
    } else if (depth == 1 && c == ".") {
      match(substr(text, i + 1), /^[A-Za-z0-9_]+/)
      name = substr(text, i + 1, RLENGTH)
      i += RLENGTH
    } else {
      value = value c
    }
  }

  if (cell ~ /^SDFH/) {
    driver[clean(pin["QN"])] = "flop " clean(pin["SI"]) " " instance
  } else if (cell ~ /^tce_tile/) {
    outputs = bits(pin["scan_out"], output_bit)
    bits(pin["scan_in"], input_bit)
    for (i = 1; i <= outputs; i++) {
      driver[output_bit[i]] = "tile " input_bit[i] " " (outputs - i)
    }
  } else if (cell ~ /^(INV|CKINV)/) {
    driver[clean(pin["Y"])] = "inverter " clean(pin["A"])
  } else {
    driver[clean(pin["Y"])] = "buffer " clean(pin["A"])
  }
}

# Walk each chain back to its input
END {
  status = 0
  for (chain = 0; chain < chains; chain++) {
    net = "scan_out[" chain "]"
    flops = 0
    inverted = 0
    tiles = 0
    steps = 0
    walked = 0
    while (net != "scan_in[" chain "]") {
      if (!(net in driver) || ++steps > 1000000) {
        printf "chain %d: %s has no driver in the chain\n", chain, net > "/dev/stderr"
        status = 1
        break
      }
      split(driver[net], step, " ")
      if (step[1] == "flop") {
        flops++
        walked++
        flop[walked] = step[3]
        after[walked] = inverted
        inverted = 1 - inverted
      } else if (step[1] == "inverter") {
        inverted = 1 - inverted
      } else if (step[1] == "tile") {
        tiles++
        flops += tile_length[step[3] + 1]
        inverted = (inverted + tile_inversion[step[3] + 1]) % 2
      }
      net = step[2]
    }
    print "chain", chain, flops, inverted, tiles

    # Give each flop's stored value against the bit that came in
    for (i = 1; i <= walked && names != ""; i++) {
      print chain, flop[i], (inverted + after[i] + 1) % 2 > names
    }
  }
  exit status
}
endef

# Chain lengths from the chain files, held against the traces
# A top chain is its own flops and the tiles' chains, whatever the order of
# its parts. The traced flops must be those of the chain files, so that a
# netlist and a chain file from different layout runs are refused.
define scan_lengths
function stray(level, chain, flop, problem) {
  if (++strays <= 10) print level " chain " chain ": " flop " " problem > "/dev/stderr"
  status = 1
}

function check(level, chain, flop, stored, known) {
  if (!((chain " " flop) in known)) {
    stray(level, chain, flop, "is not in the chain file")
  } else if (known[chain " " flop] != stored) {
    stray(level, chain, flop, "stores its bit inverted " stored ", not " known[chain " " flop])
  }
}

/^#/ { next }
FILENAME ~ /tile_chains.txt$$/ { tile_count[$$1]++; tile_flop[$$1 " " $$3] = $$4; next }
FILENAME ~ /top_chains.txt$$/ && $$2 == "tiles" { tiles[$$1] += split($$4, list, ","); next }
FILENAME ~ /top_chains.txt$$/ { top_count[$$1]++; top_flop[$$1 " " $$4] = $$5; next }
FILENAME ~ /tile_trace.txt$$/ { tile_traced[$$2] = $$3; next }
FILENAME ~ /tile_flops.txt$$/ { check("tile", $$1, $$2, $$3, tile_flop); next }
FILENAME ~ /top_flops.txt$$/ { check("top", $$1, $$2, $$3, top_flop); next }
FILENAME ~ /top_trace.txt$$/ {
  chain = $$2
  flops = top_count[chain] + tiles[chain] * tile_count[chain]
  format = "chain %s: %d top flops and %d tiles of %d, %d flops; traced %d flops, %d tiles, inverted %d\n"
  printf format, chain, top_count[chain], tiles[chain], tile_count[chain], flops, $$3, $$5, $$4 > "/dev/stderr"
  if (tile_traced[chain] != tile_count[chain] || $$3 != flops || $$5 != tiles[chain]) {
    print "chain " chain ": the netlists and chain files disagree" > "/dev/stderr"
    status = 1
  }
  plusargs = plusargs sprintf("+chain%s=%d +inverted%s=%d ", chain, flops, chain, $$4)
}
END {
  if (strays > 0) print strays " traced flops differ from their chain files" > "/dev/stderr"
  if (status == 0) print plusargs
  exit status
}
endef

# Tile chain lengths from the chain file, held against the trace
# Every traced flop must be in its chain at its own inversion, and every
# chain must pass its input on uninverted, as the testbench expects.
define scan_tile_lengths
function stray(chain, flop, problem) {
  if (++strays <= 10) print "chain " chain ": " flop " " problem > "/dev/stderr"
  status = 1
}

/^#/ { next }
FILENAME ~ /tile_chains.txt$$/ { count[$$1]++; known[$$1 " " $$3] = $$4; next }
FILENAME ~ /tile_trace.txt$$/ { traced[$$2] = $$3; inverted[$$2] = $$4; next }
FILENAME ~ /tile_flops.txt$$/ {
  if (!(($$1 " " $$2) in known)) {
    stray($$1, $$2, "is not in the chain file")
  } else if (known[$$1 " " $$2] != $$3) {
    stray($$1, $$2, "stores its bit inverted " $$3 ", not " known[$$1 " " $$2])
  }
  next
}
END {
  if (strays > 0) print strays " traced flops differ from the chain file" > "/dev/stderr"
  for (chain = 0; chain < chains; chain++) {
    printf "chain %d: %d flops in the chain file; traced %d flops, inverted %d\n", chain, count[chain], traced[chain], inverted[chain] > "/dev/stderr"
    if (count[chain] == 0 || traced[chain] != count[chain] || inverted[chain] != 0) {
      print "chain " chain ": the netlist and chain file disagree" > "/dev/stderr"
      status = 1
    }
    plusargs = plusargs sprintf("+chain%d=%d ", chain, count[chain])
  }
  if (status == 0) print plusargs
  exit status
}
endef

# Write the awk programs
# The folder comes first, because make expands a recipe before it runs it.
$(SCAN_DIR):
	@mkdir -p $@
$(SCAN_DIR)/trace.awk: tools/scan.mk | $(SCAN_DIR)
	$(file >$@,$(scan_trace))
$(SCAN_DIR)/lengths.awk: tools/scan.mk | $(SCAN_DIR)
	$(file >$@,$(scan_lengths))
$(SCAN_DIR)/tile_lengths.awk: tools/scan.mk | $(SCAN_DIR)
	$(file >$@,$(scan_tile_lengths))

ifeq ($(BASE_LEVEL),tce_top)

# The top runs on the routed netlists and chain files of both levels, taken
# as they are. No stage rule is called, so a layout run of the top can go on
# beside it. Point these at copies to keep a run apart from such a rebuild.
# The ECO level has its own netlist and chain file in its build folder.
SCAN_TOP_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_TILE_NETLIST ?= build/tce_tile/final.v
SCAN_TOP_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SCAN_TILE_CHAINS ?= build/tce_tile/scan_chains.txt
SCAN_MODELS ?= tests/models/fakeram_256x128.v
SCAN_EXTRA_CYCLES ?= 2000
SCAN_SEED ?= 1
SCAN_INPUTS := $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_TILE_CHAINS)

.PHONY: scan-shift
scan-shift: $(SCAN_INPUTS) $(SCAN_DIR)/trace.awk $(SCAN_DIR)/lengths.awk
	@echo "== scan shift $(LEVEL)"
	@start=$$(date +%s); \
	  chains=$$(awk '!/^#/ {print $$1}' $(SCAN_TOP_CHAINS) | sort -u | wc -l); \
	  awk -v chains=$$chains -v names=$(SCAN_DIR)/tile_flops.txt -f $(SCAN_DIR)/trace.awk $(SCAN_TILE_NETLIST) \
	    > $(SCAN_DIR)/tile_trace.txt || exit 1; \
	  awk -v chains=$$chains -v names=$(SCAN_DIR)/top_flops.txt \
	    -v tile_lengths="$$(awk '{printf "%s ", $$3}' $(SCAN_DIR)/tile_trace.txt)" \
	    -v tile_inversions="$$(awk '{printf "%s ", $$4}' $(SCAN_DIR)/tile_trace.txt)" \
	    -f $(SCAN_DIR)/trace.awk $(SCAN_TOP_NETLIST) > $(SCAN_DIR)/top_trace.txt || exit 1; \
	  sed 's/\\//g' $(SCAN_TILE_CHAINS) > $(SCAN_DIR)/tile_chains.txt; \
	  sed 's/\\//g' $(SCAN_TOP_CHAINS) > $(SCAN_DIR)/top_chains.txt; \
	  plusargs=$$(awk -f $(SCAN_DIR)/lengths.awk $(SCAN_DIR)/tile_chains.txt $(SCAN_DIR)/top_chains.txt \
	    $(SCAN_DIR)/tile_trace.txt $(SCAN_DIR)/tile_flops.txt $(SCAN_DIR)/top_flops.txt $(SCAN_DIR)/top_trace.txt) || exit 1; \
	  sed -E -e '/^ *TAPCELL_ASAP7_75t_/d' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
	    $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) > $(SCAN_DIR)/netlist_models.v; \
	  $(POPPY) sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --timescale 1ns/1ps -nospecify \
	    $(SCAN_CELL_MODELS) $(SCAN_DIR)/netlist_models.v $(SCAN_MODELS) tb/$(TOP)_scan_tb.sv \
	    --top $(TOP)_scan_tb $$plusargs +extra=$(SCAN_EXTRA_CYCLES) +seed=$(SCAN_SEED) \
	    > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(chains|cycle [0-9]+ chain|chain [0-9]+:|[0-9]+ passed|BENCH)" $(SCAN_DIR)/scan_shift.log | head -n 40; \
	  echo "scan shift took $$(($$(date +%s) - start)) s, log in $(SCAN_DIR)/scan_shift.log"; \
	  test $$status -eq 0 && tail -n 1 $(SCAN_DIR)/scan_shift.log | grep -q "BENCH PASS"

else

# The tile runs on the netlist of its routed layout, which is the netlist
# that is handed off, and on its chain file, both taken as they are, as at
# the top. SCAN_STAGE names an earlier stage to write a netlist from that
# stage's layout instead.
SCAN_STAGE ?= final
SCAN_TILE_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
ifeq ($(SCAN_STAGE),final)
SCAN_TILE_NETLIST ?= $(BUILD_DIR)/final.v
else
SCAN_TILE_NETLIST ?= $(BUILD_DIR)/scan/netlist.v
$(BUILD_DIR)/scan/netlist.v: $(BUILD_DIR)/$(SCAN_STAGE).odb
	@mkdir -p $(BUILD_DIR)/scan
	@SCAN_STAGE=$(SCAN_STAGE) $(call layout_cmd,scan_netlist)
endif

.PHONY: scan-shift
scan-shift: $(SCAN_TILE_NETLIST) $(SCAN_TILE_CHAINS) $(SCAN_DIR)/trace.awk $(SCAN_DIR)/tile_lengths.awk
	@echo "== scan shift $(LEVEL) on $(SCAN_TILE_NETLIST)"
	@start=$$(date +%s); \
	  sed 's/\\//g' $(SCAN_TILE_CHAINS) > $(SCAN_DIR)/tile_chains.txt; \
	  chains=$$(awk '!/^#/ {print $$1}' $(SCAN_DIR)/tile_chains.txt | sort -u | wc -l); \
	  awk -v chains=$$chains -v names=$(SCAN_DIR)/tile_flops.txt -f $(SCAN_DIR)/trace.awk $(SCAN_TILE_NETLIST) \
	    > $(SCAN_DIR)/tile_trace.txt || exit 1; \
	  plusargs=$$(awk -v chains=$$chains -f $(SCAN_DIR)/tile_lengths.awk $(SCAN_DIR)/tile_chains.txt \
	    $(SCAN_DIR)/tile_trace.txt $(SCAN_DIR)/tile_flops.txt) || exit 1; \
	  sed -E -e '/^ *TAPCELL_ASAP7_75t_/d' -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' \
	    $(SCAN_TILE_NETLIST) > $(SCAN_DIR)/netlist_models.v; \
	  $(POPPY) sim --threads $(NUM_THREADS) --build-threads $(NUM_THREADS) --timescale 1ns/1ps -nospecify \
	    $(SCAN_CELL_MODELS) $(SCAN_DIR)/netlist_models.v tb/$(TOP)_scan_tb.sv \
	    --top $(TOP)_scan_tb $$plusargs > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -E "^(chains|cycle 0|[0-9]+ passed|BENCH|cycle [0-9]+ chain)" $(SCAN_DIR)/scan_shift.log | head -n 20; \
	  echo "scan shift took $$(($$(date +%s) - start)) s, log in $(SCAN_DIR)/scan_shift.log"; \
	  test $$status -eq 0 && tail -n 1 $(SCAN_DIR)/scan_shift.log | grep -q "BENCH PASS"

endif
