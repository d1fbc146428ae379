#!/usr/bin/env bash
# Hand-off view manifest
#
# Usage: scripts/views_manifest.sh VIEWS

set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
views=$1
build=$(cd "$views/.." && pwd)
files=(biu.gds biu.lef biu.v biu_func.sdc biu_shift.sdc biu_ss.spef biu_ff.spef biu_tt.spef biu_ss.lib biu_ff.lib biu_tt.lib)

# Stop on a missing view
for file in "${files[@]}"; do
  [[ -f $views/$file ]] || { echo "views_manifest: $views/$file is missing"; exit 1; }
done

# Describe the views
commit=$(git -C "$root" describe --always --dirty 2>/dev/null || echo unknown)
database=$(sha256sum < "$build/biu_final.odb" | cut -c1-16)
cat > "$views/manifest.txt" <<TEXT
BIU hand-off views

Block biu on ASAP7, from biu_final.odb (sha256 $database...), the routed
database after the post-route repair and the leakage recovery, written from
commit $commit on $(date -u +%Y-%m-%d).

file            corner              mode          contents
biu.gds         none                none          layout; the SRAM macros are empty cells
biu.lef         none                none          abstract with the database's pins,
                                                  M1 to M9 blocked over the outline
biu.v           none                none          netlist without fillers, taps and supplies
biu_func.sdc    all                 func          constraints with the clock tree built
biu_shift.sdc   all                 shift         constraints with the clock tree built
biu_ss.spef     SS, 0.63 V, 100 C   all           parasitics of the routed wires
biu_ff.spef     FF, 0.77 V, 0 C     all           parasitics of the routed wires
biu_tt.spef     TT, 0.70 V, 25 C    all           parasitics of the routed wires
biu_ss.lib      SS, 0.63 V, 100 C   func          timing model
biu_ff.lib      FF, 0.77 V, 0 C     func          timing model
biu_tt.lib      TT, 0.70 V, 25 C    func          timing model

ASAP7 has one extraction rule set, so the three SPEF files hold the same
extraction, made after the post-route repair. The leakage recovery changes
no wire. Each SPEF is named for the corner whose timing model was written
from it.

Each timing model was written in a session with its corner alone, from the
functional constraints without their driving cells and without on-chip
variation. Arcs through the SRAM macros rest on their typical-only Liberty
and are estimates.
TEXT

# Record the checksums
(cd "$views" && sha256sum manifest.txt "${files[@]}") > "$views/manifest.sha256"
echo "views_manifest: wrote $views/manifest.txt and manifest.sha256"
