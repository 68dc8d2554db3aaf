# base layers of the base that the metal-only revision starts from, written by scripts/base_digest.py from build/hn_wdb/route/final.odb of run 33
sha256 8fdf8977dfee72b8413707f4c7a836e94fde468d6837f4f8391e93245ac3babc
cells 291983
fill 234876
spare 493
