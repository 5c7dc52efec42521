# TopMetal2 space beside a wide line
#
# The kit's rule TM2.bR (its design rule manual, section 5.25, a
# recommended rule): a TopMetal2 line at least 5.0 um from any line that is
# wider than 5.0 um where the two run side by side for more than 50.0 um.
# The rule is not checked within inductor (IND) regions; this chip has none.
#
# The check is written here because the kit's deck, run in KLayout 0.30.8,
# does not flag two wide lines side by side: its separation between all
# TopMetal2 and the wide part of TopMetal2 lets the wide shape's own copy
# shield the pair. Here the separation is transparent, so no shape shields
# another; a shape between the two lines does not hide a pair either.
#
# Inputs (-rd): input (GDS), topcell, report (.lyrdb), threads.

source($input, $topcell)
report("TopMetal2 space beside a wide line", $report)
deep
threads($threads.to_i)

space = 5.0
half_width = 2.5
run = 50.0

tm2 = input(134, 0)
ind = input(27, 0)
lines = tm2.not(ind)
# What survives shrinking by half the width and growing back is wider than
# 5.0 um
wide = lines.sized(-half_width.um).sized(half_width.um)
pairs = lines.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
pairs.output("TM2.bR", "Min. space beside a TopMetal2 line wider than 5.0 um, over a parallel run of more than 50.0 um, is 5.0 um")
puts "TM2.bR: #{pairs.count} pairs, #{tm2.count} TopMetal2 shapes, #{wide.count} wide"
