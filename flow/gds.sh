#!/bin/sh
set -e

# the LEF paths in a KLayout technology count from the DEF's folder
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $GDS_TECH --output $FLOW_DIR/final.lyt \
  --lef-files $LEF_FILES --reference-dir $FLOW_DIR --map-files $GDS_MAP

klayout -zz -rd design_name=$DESIGN -rd in_def=$FLOW_DIR/final.def -rd in_files="$GDS_FILES" \
  -rd seal_file="" -rd out_file=$FLOW_DIR/final_stream.gds -rd tech_file=$FLOW_DIR/final.lyt \
  -rd layer_map=$GDS_MAP -r $FLOW_HOME/util/def2stream.py
