#!/usr/bin/env bash
# ============================================================================
# layout_pictures.sh  Small layout pictures of both routed levels for runs/
# ============================================================================
#
# Generates runs/vvp_routed.png and runs/vvp_lane_routed.png from the flow's
# own final picture of each level (reports/.../final_all.webp.png), scaled to
# 640 pixels wide with a 64-colour palette, so that they can be committed.
# Usage: scripts/layout_pictures.sh [BUILD_FLOW_DIR [TOP_VARIANT]]
# TOP_VARIANT (base or eco) picks the top's flow variant; the lane's is base.
# A missing picture or converter is an error.

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
flow=${1:-$root/build/flow}
top_variant=${2:-base}
command -v convert >/dev/null || { echo "layout_pictures: ImageMagick convert not found" >&2; exit 1; }
for level in vvp vvp_lane; do
    variant=base
    [ "$level" = vvp ] && variant=$top_variant
    picture=$flow/$level/reports/ihp-sg13g2/$level/$variant/final_all.webp.png
    [ -s "$picture" ] || { echo "layout_pictures: $picture missing" >&2; exit 1; }
    convert "$picture" -resize 640x -colors 64 -strip "$root/runs/${level}_routed.png"
    echo "layout_pictures: runs/${level}_routed.png from $picture"
done
