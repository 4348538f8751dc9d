include = "signoff/rpe_top.limits.toml"
design = "designs/rpe_top.json"
patience = 4

[files]
synth = "build/rpe_top/1_synth.v"
odb = "build/rpe_top/final.odb"
gds = "build/rpe_top/final.gds"

[timing]
max_delay_ns = 0.909

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Feed points under the bumps, written by flow/rpe_top/bumps.tcl from the top's power grid.
[power]
sources.VDD = [
  ["M9", 21.830, 19.000],
  ["M9", 21.830, 23.000],
  ["M9", 21.830, 27.000],
  ["M9", 21.830, 31.000],
  ["M9", 21.830, 69.000],
  ["M9", 21.830, 73.000],
  ["M9", 21.830, 77.000],
  ["M9", 21.830, 81.000],
  ["M9", 21.830, 119.000],
  ["M9", 21.830, 123.000],
  ["M9", 21.830, 127.000],
  ["M9", 21.830, 131.000],
  ["M9", 21.830, 169.000],
  ["M9", 21.830, 173.000],
  ["M9", 21.830, 177.000],
  ["M9", 21.830, 181.000],
  ["M9", 21.830, 219.000],
  ["M9", 21.830, 223.000],
  ["M9", 21.830, 227.000],
  ["M9", 21.830, 231.000],
  ["M9", 21.830, 269.000],
  ["M9", 21.830, 273.000],
  ["M9", 21.830, 277.000],
  ["M9", 21.830, 281.000],
  ["M9", 21.830, 319.000],
  ["M9", 21.830, 323.000],
  ["M9", 21.830, 327.000],
  ["M9", 21.830, 331.000],
  ["M9", 71.830, 19.000],
  ["M9", 71.830, 23.000],
  ["M9", 71.830, 27.000],
  ["M9", 71.830, 31.000],
  ["M9", 71.830, 69.000],
  ["M9", 71.830, 73.000],
  ["M9", 71.830, 77.000],
  ["M9", 71.830, 81.000],
  ["M9", 71.830, 119.000],
  ["M9", 71.830, 123.000],
  ["M9", 71.830, 127.000],
  ["M9", 71.830, 131.000],
  ["M9", 71.830, 169.000],
  ["M9", 71.830, 173.000],
  ["M9", 71.830, 177.000],
  ["M9", 71.830, 181.000],
  ["M9", 71.830, 219.000],
  ["M9", 71.830, 223.000],
  ["M9", 71.830, 227.000],
  ["M9", 71.830, 231.000],
  ["M9", 71.830, 269.000],
  ["M9", 71.830, 273.000],
  ["M9", 71.830, 277.000],
  ["M9", 71.830, 281.000],
  ["M9", 71.830, 319.000],
  ["M9", 71.830, 323.000],
  ["M9", 71.830, 327.000],
  ["M9", 71.830, 331.000],
  ["M9", 121.830, 19.000],
  ["M9", 121.830, 23.000],
  ["M9", 121.830, 27.000],
  ["M9", 121.830, 31.000],
  ["M9", 121.830, 69.000],
  ["M9", 121.830, 73.000],
  ["M9", 121.830, 77.000],
  ["M9", 121.830, 81.000],
  ["M9", 121.830, 119.000],
  ["M9", 121.830, 123.000],
  ["M9", 121.830, 127.000],
  ["M9", 121.830, 131.000],
  ["M9", 121.830, 169.000],
  ["M9", 121.830, 173.000],
  ["M9", 121.830, 177.000],
  ["M9", 121.830, 181.000],
  ["M9", 121.830, 219.000],
  ["M9", 121.830, 223.000],
  ["M9", 121.830, 227.000],
  ["M9", 121.830, 231.000],
  ["M9", 121.830, 269.000],
  ["M9", 121.830, 273.000],
  ["M9", 121.830, 277.000],
  ["M9", 121.830, 281.000],
  ["M9", 121.830, 319.000],
  ["M9", 121.830, 323.000],
  ["M9", 121.830, 327.000],
  ["M9", 121.830, 331.000],
  ["M9", 171.830, 19.000],
  ["M9", 171.830, 23.000],
  ["M9", 171.830, 27.000],
  ["M9", 171.830, 31.000],
  ["M9", 171.830, 69.000],
  ["M9", 171.830, 73.000],
  ["M9", 171.830, 77.000],
  ["M9", 171.830, 81.000],
  ["M9", 171.830, 119.000],
  ["M9", 171.830, 123.000],
  ["M9", 171.830, 127.000],
  ["M9", 171.830, 131.000],
  ["M9", 171.830, 169.000],
  ["M9", 171.830, 173.000],
  ["M9", 171.830, 177.000],
  ["M9", 171.830, 181.000],
  ["M9", 171.830, 219.000],
  ["M9", 171.830, 223.000],
  ["M9", 171.830, 227.000],
  ["M9", 171.830, 231.000],
  ["M9", 171.830, 269.000],
  ["M9", 171.830, 273.000],
  ["M9", 171.830, 277.000],
  ["M9", 171.830, 281.000],
  ["M9", 171.830, 319.000],
  ["M9", 171.830, 323.000],
  ["M9", 171.830, 327.000],
  ["M9", 171.830, 331.000],
  ["M9", 221.830, 19.000],
  ["M9", 221.830, 23.000],
  ["M9", 221.830, 27.000],
  ["M9", 221.830, 31.000],
  ["M9", 221.830, 69.000],
  ["M9", 221.830, 73.000],
  ["M9", 221.830, 77.000],
  ["M9", 221.830, 81.000],
  ["M9", 221.830, 119.000],
  ["M9", 221.830, 123.000],
  ["M9", 221.830, 127.000],
  ["M9", 221.830, 131.000],
  ["M9", 221.830, 169.000],
  ["M9", 221.830, 173.000],
  ["M9", 221.830, 177.000],
  ["M9", 221.830, 181.000],
  ["M9", 221.830, 219.000],
  ["M9", 221.830, 223.000],
  ["M9", 221.830, 227.000],
  ["M9", 221.830, 231.000],
  ["M9", 221.830, 269.000],
  ["M9", 221.830, 273.000],
  ["M9", 221.830, 277.000],
  ["M9", 221.830, 281.000],
  ["M9", 221.830, 319.000],
  ["M9", 221.830, 323.000],
  ["M9", 221.830, 327.000],
  ["M9", 221.830, 331.000],
  ["M9", 271.830, 19.000],
  ["M9", 271.830, 23.000],
  ["M9", 271.830, 27.000],
  ["M9", 271.830, 31.000],
  ["M9", 271.830, 69.000],
  ["M9", 271.830, 73.000],
  ["M9", 271.830, 77.000],
  ["M9", 271.830, 81.000],
  ["M9", 271.830, 119.000],
  ["M9", 271.830, 123.000],
  ["M9", 271.830, 127.000],
  ["M9", 271.830, 131.000],
  ["M9", 271.830, 169.000],
  ["M9", 271.830, 173.000],
  ["M9", 271.830, 177.000],
  ["M9", 271.830, 181.000],
  ["M9", 271.830, 219.000],
  ["M9", 271.830, 223.000],
  ["M9", 271.830, 227.000],
  ["M9", 271.830, 231.000],
  ["M9", 271.830, 269.000],
  ["M9", 271.830, 273.000],
  ["M9", 271.830, 277.000],
  ["M9", 271.830, 281.000],
  ["M9", 271.830, 319.000],
  ["M9", 271.830, 323.000],
  ["M9", 271.830, 327.000],
  ["M9", 271.830, 331.000],
  ["M9", 321.830, 19.000],
  ["M9", 321.830, 23.000],
  ["M9", 321.830, 27.000],
  ["M9", 321.830, 31.000],
  ["M9", 321.830, 69.000],
  ["M9", 321.830, 73.000],
  ["M9", 321.830, 77.000],
  ["M9", 321.830, 81.000],
  ["M9", 321.830, 119.000],
  ["M9", 321.830, 123.000],
  ["M9", 321.830, 127.000],
  ["M9", 321.830, 131.000],
  ["M9", 321.830, 169.000],
  ["M9", 321.830, 173.000],
  ["M9", 321.830, 177.000],
  ["M9", 321.830, 181.000],
  ["M9", 321.830, 219.000],
  ["M9", 321.830, 223.000],
  ["M9", 321.830, 227.000],
  ["M9", 321.830, 231.000],
  ["M9", 321.830, 269.000],
  ["M9", 321.830, 273.000],
  ["M9", 321.830, 277.000],
  ["M9", 321.830, 281.000],
  ["M9", 321.830, 319.000],
  ["M9", 321.830, 323.000],
  ["M9", 321.830, 327.000],
  ["M9", 321.830, 331.000],
  ["M9", 371.830, 19.000],
  ["M9", 371.830, 23.000],
  ["M9", 371.830, 27.000],
  ["M9", 371.830, 31.000],
  ["M9", 371.830, 69.000],
  ["M9", 371.830, 73.000],
  ["M9", 371.830, 77.000],
  ["M9", 371.830, 81.000],
  ["M9", 371.830, 119.000],
  ["M9", 371.830, 123.000],
  ["M9", 371.830, 127.000],
  ["M9", 371.830, 131.000],
  ["M9", 371.830, 169.000],
  ["M9", 371.830, 173.000],
  ["M9", 371.830, 177.000],
  ["M9", 371.830, 181.000],
  ["M9", 371.830, 219.000],
  ["M9", 371.830, 223.000],
  ["M9", 371.830, 227.000],
  ["M9", 371.830, 231.000],
  ["M9", 371.830, 269.000],
  ["M9", 371.830, 273.000],
  ["M9", 371.830, 277.000],
  ["M9", 371.830, 281.000],
  ["M9", 371.830, 319.000],
  ["M9", 371.830, 323.000],
  ["M9", 371.830, 327.000],
  ["M9", 371.830, 331.000],
  ["M9", 421.830, 19.000],
  ["M9", 421.830, 23.000],
  ["M9", 421.830, 27.000],
  ["M9", 421.830, 31.000],
  ["M9", 421.830, 69.000],
  ["M9", 421.830, 73.000],
  ["M9", 421.830, 77.000],
  ["M9", 421.830, 81.000],
  ["M9", 421.830, 119.000],
  ["M9", 421.830, 123.000],
  ["M9", 421.830, 127.000],
  ["M9", 421.830, 131.000],
  ["M9", 421.830, 169.000],
  ["M9", 421.830, 173.000],
  ["M9", 421.830, 177.000],
  ["M9", 421.830, 181.000],
  ["M9", 421.830, 219.000],
  ["M9", 421.830, 223.000],
  ["M9", 421.830, 227.000],
  ["M9", 421.830, 231.000],
  ["M9", 421.830, 269.000],
  ["M9", 421.830, 273.000],
  ["M9", 421.830, 277.000],
  ["M9", 421.830, 281.000],
  ["M9", 421.830, 319.000],
  ["M9", 421.830, 323.000],
  ["M9", 421.830, 327.000],
  ["M9", 421.830, 331.000],
  ["M9", 471.830, 19.000],
  ["M9", 471.830, 23.000],
  ["M9", 471.830, 27.000],
  ["M9", 471.830, 31.000],
  ["M9", 471.830, 69.000],
  ["M9", 471.830, 73.000],
  ["M9", 471.830, 77.000],
  ["M9", 471.830, 81.000],
  ["M9", 471.830, 119.000],
  ["M9", 471.830, 123.000],
  ["M9", 471.830, 127.000],
  ["M9", 471.830, 131.000],
  ["M9", 471.830, 169.000],
  ["M9", 471.830, 173.000],
  ["M9", 471.830, 177.000],
  ["M9", 471.830, 181.000],
  ["M9", 471.830, 219.000],
  ["M9", 471.830, 223.000],
  ["M9", 471.830, 227.000],
  ["M9", 471.830, 231.000],
  ["M9", 471.830, 269.000],
  ["M9", 471.830, 273.000],
  ["M9", 471.830, 277.000],
  ["M9", 471.830, 281.000],
  ["M9", 471.830, 319.000],
  ["M9", 471.830, 323.000],
  ["M9", 471.830, 327.000],
  ["M9", 471.830, 331.000],
  ["M9", 521.830, 19.000],
  ["M9", 521.830, 23.000],
  ["M9", 521.830, 27.000],
  ["M9", 521.830, 31.000],
  ["M9", 521.830, 69.000],
  ["M9", 521.830, 73.000],
  ["M9", 521.830, 77.000],
  ["M9", 521.830, 81.000],
  ["M9", 521.830, 119.000],
  ["M9", 521.830, 123.000],
  ["M9", 521.830, 127.000],
  ["M9", 521.830, 131.000],
  ["M9", 521.830, 169.000],
  ["M9", 521.830, 173.000],
  ["M9", 521.830, 177.000],
  ["M9", 521.830, 181.000],
  ["M9", 521.830, 219.000],
  ["M9", 521.830, 223.000],
  ["M9", 521.830, 227.000],
  ["M9", 521.830, 231.000],
  ["M9", 521.830, 269.000],
  ["M9", 521.830, 273.000],
  ["M9", 521.830, 277.000],
  ["M9", 521.830, 281.000],
  ["M9", 521.830, 319.000],
  ["M9", 521.830, 323.000],
  ["M9", 521.830, 327.000],
  ["M9", 521.830, 331.000]
]
sources.VSS = [
  ["M9", 40.580, 44.000],
  ["M9", 40.580, 48.000],
  ["M9", 40.580, 52.000],
  ["M9", 40.580, 56.000],
  ["M9", 40.580, 94.000],
  ["M9", 40.580, 98.000],
  ["M9", 40.580, 102.000],
  ["M9", 40.580, 106.000],
  ["M9", 40.580, 144.000],
  ["M9", 40.580, 148.000],
  ["M9", 40.580, 152.000],
  ["M9", 40.580, 156.000],
  ["M9", 40.580, 194.000],
  ["M9", 40.580, 198.000],
  ["M9", 40.580, 202.000],
  ["M9", 40.580, 206.000],
  ["M9", 40.580, 244.000],
  ["M9", 40.580, 248.000],
  ["M9", 40.580, 252.000],
  ["M9", 40.580, 256.000],
  ["M9", 40.580, 294.000],
  ["M9", 40.580, 298.000],
  ["M9", 40.580, 302.000],
  ["M9", 40.580, 306.000],
  ["M9", 90.580, 44.000],
  ["M9", 90.580, 48.000],
  ["M9", 90.580, 52.000],
  ["M9", 90.580, 56.000],
  ["M9", 90.580, 94.000],
  ["M9", 90.580, 98.000],
  ["M9", 90.580, 102.000],
  ["M9", 90.580, 106.000],
  ["M9", 90.580, 144.000],
  ["M9", 90.580, 148.000],
  ["M9", 90.580, 152.000],
  ["M9", 90.580, 156.000],
  ["M9", 90.580, 194.000],
  ["M9", 90.580, 198.000],
  ["M9", 90.580, 202.000],
  ["M9", 90.580, 206.000],
  ["M9", 90.580, 244.000],
  ["M9", 90.580, 248.000],
  ["M9", 90.580, 252.000],
  ["M9", 90.580, 256.000],
  ["M9", 90.580, 294.000],
  ["M9", 90.580, 298.000],
  ["M9", 90.580, 302.000],
  ["M9", 90.580, 306.000],
  ["M9", 140.580, 44.000],
  ["M9", 140.580, 48.000],
  ["M9", 140.580, 52.000],
  ["M9", 140.580, 56.000],
  ["M9", 140.580, 94.000],
  ["M9", 140.580, 98.000],
  ["M9", 140.580, 102.000],
  ["M9", 140.580, 106.000],
  ["M9", 140.580, 144.000],
  ["M9", 140.580, 148.000],
  ["M9", 140.580, 152.000],
  ["M9", 140.580, 156.000],
  ["M9", 140.580, 194.000],
  ["M9", 140.580, 198.000],
  ["M9", 140.580, 202.000],
  ["M9", 140.580, 206.000],
  ["M9", 140.580, 244.000],
  ["M9", 140.580, 248.000],
  ["M9", 140.580, 252.000],
  ["M9", 140.580, 256.000],
  ["M9", 140.580, 294.000],
  ["M9", 140.580, 298.000],
  ["M9", 140.580, 302.000],
  ["M9", 140.580, 306.000],
  ["M9", 190.580, 44.000],
  ["M9", 190.580, 48.000],
  ["M9", 190.580, 52.000],
  ["M9", 190.580, 56.000],
  ["M9", 190.580, 94.000],
  ["M9", 190.580, 98.000],
  ["M9", 190.580, 102.000],
  ["M9", 190.580, 106.000],
  ["M9", 190.580, 144.000],
  ["M9", 190.580, 148.000],
  ["M9", 190.580, 152.000],
  ["M9", 190.580, 156.000],
  ["M9", 190.580, 194.000],
  ["M9", 190.580, 198.000],
  ["M9", 190.580, 202.000],
  ["M9", 190.580, 206.000],
  ["M9", 190.580, 244.000],
  ["M9", 190.580, 248.000],
  ["M9", 190.580, 252.000],
  ["M9", 190.580, 256.000],
  ["M9", 190.580, 294.000],
  ["M9", 190.580, 298.000],
  ["M9", 190.580, 302.000],
  ["M9", 190.580, 306.000],
  ["M9", 240.580, 44.000],
  ["M9", 240.580, 48.000],
  ["M9", 240.580, 52.000],
  ["M9", 240.580, 56.000],
  ["M9", 240.580, 94.000],
  ["M9", 240.580, 98.000],
  ["M9", 240.580, 102.000],
  ["M9", 240.580, 106.000],
  ["M9", 240.580, 144.000],
  ["M9", 240.580, 148.000],
  ["M9", 240.580, 152.000],
  ["M9", 240.580, 156.000],
  ["M9", 240.580, 194.000],
  ["M9", 240.580, 198.000],
  ["M9", 240.580, 202.000],
  ["M9", 240.580, 206.000],
  ["M9", 240.580, 244.000],
  ["M9", 240.580, 248.000],
  ["M9", 240.580, 252.000],
  ["M9", 240.580, 256.000],
  ["M9", 240.580, 294.000],
  ["M9", 240.580, 298.000],
  ["M9", 240.580, 302.000],
  ["M9", 240.580, 306.000],
  ["M9", 290.580, 44.000],
  ["M9", 290.580, 48.000],
  ["M9", 290.580, 52.000],
  ["M9", 290.580, 56.000],
  ["M9", 290.580, 94.000],
  ["M9", 290.580, 98.000],
  ["M9", 290.580, 102.000],
  ["M9", 290.580, 106.000],
  ["M9", 290.580, 144.000],
  ["M9", 290.580, 148.000],
  ["M9", 290.580, 152.000],
  ["M9", 290.580, 156.000],
  ["M9", 290.580, 194.000],
  ["M9", 290.580, 198.000],
  ["M9", 290.580, 202.000],
  ["M9", 290.580, 206.000],
  ["M9", 290.580, 244.000],
  ["M9", 290.580, 248.000],
  ["M9", 290.580, 252.000],
  ["M9", 290.580, 256.000],
  ["M9", 290.580, 294.000],
  ["M9", 290.580, 298.000],
  ["M9", 290.580, 302.000],
  ["M9", 290.580, 306.000],
  ["M9", 340.580, 44.000],
  ["M9", 340.580, 48.000],
  ["M9", 340.580, 52.000],
  ["M9", 340.580, 56.000],
  ["M9", 340.580, 94.000],
  ["M9", 340.580, 98.000],
  ["M9", 340.580, 102.000],
  ["M9", 340.580, 106.000],
  ["M9", 340.580, 144.000],
  ["M9", 340.580, 148.000],
  ["M9", 340.580, 152.000],
  ["M9", 340.580, 156.000],
  ["M9", 340.580, 194.000],
  ["M9", 340.580, 198.000],
  ["M9", 340.580, 202.000],
  ["M9", 340.580, 206.000],
  ["M9", 340.580, 244.000],
  ["M9", 340.580, 248.000],
  ["M9", 340.580, 252.000],
  ["M9", 340.580, 256.000],
  ["M9", 340.580, 294.000],
  ["M9", 340.580, 298.000],
  ["M9", 340.580, 302.000],
  ["M9", 340.580, 306.000],
  ["M9", 390.580, 44.000],
  ["M9", 390.580, 48.000],
  ["M9", 390.580, 52.000],
  ["M9", 390.580, 56.000],
  ["M9", 390.580, 94.000],
  ["M9", 390.580, 98.000],
  ["M9", 390.580, 102.000],
  ["M9", 390.580, 106.000],
  ["M9", 390.580, 144.000],
  ["M9", 390.580, 148.000],
  ["M9", 390.580, 152.000],
  ["M9", 390.580, 156.000],
  ["M9", 390.580, 194.000],
  ["M9", 390.580, 198.000],
  ["M9", 390.580, 202.000],
  ["M9", 390.580, 206.000],
  ["M9", 390.580, 244.000],
  ["M9", 390.580, 248.000],
  ["M9", 390.580, 252.000],
  ["M9", 390.580, 256.000],
  ["M9", 390.580, 294.000],
  ["M9", 390.580, 298.000],
  ["M9", 390.580, 302.000],
  ["M9", 390.580, 306.000],
  ["M9", 440.580, 44.000],
  ["M9", 440.580, 48.000],
  ["M9", 440.580, 52.000],
  ["M9", 440.580, 56.000],
  ["M9", 440.580, 94.000],
  ["M9", 440.580, 98.000],
  ["M9", 440.580, 102.000],
  ["M9", 440.580, 106.000],
  ["M9", 440.580, 144.000],
  ["M9", 440.580, 148.000],
  ["M9", 440.580, 152.000],
  ["M9", 440.580, 156.000],
  ["M9", 440.580, 194.000],
  ["M9", 440.580, 198.000],
  ["M9", 440.580, 202.000],
  ["M9", 440.580, 206.000],
  ["M9", 440.580, 244.000],
  ["M9", 440.580, 248.000],
  ["M9", 440.580, 252.000],
  ["M9", 440.580, 256.000],
  ["M9", 440.580, 294.000],
  ["M9", 440.580, 298.000],
  ["M9", 440.580, 302.000],
  ["M9", 440.580, 306.000],
  ["M9", 490.580, 44.000],
  ["M9", 490.580, 48.000],
  ["M9", 490.580, 52.000],
  ["M9", 490.580, 56.000],
  ["M9", 490.580, 94.000],
  ["M9", 490.580, 98.000],
  ["M9", 490.580, 102.000],
  ["M9", 490.580, 106.000],
  ["M9", 490.580, 144.000],
  ["M9", 490.580, 148.000],
  ["M9", 490.580, 152.000],
  ["M9", 490.580, 156.000],
  ["M9", 490.580, 194.000],
  ["M9", 490.580, 198.000],
  ["M9", 490.580, 202.000],
  ["M9", 490.580, 206.000],
  ["M9", 490.580, 244.000],
  ["M9", 490.580, 248.000],
  ["M9", 490.580, 252.000],
  ["M9", 490.580, 256.000],
  ["M9", 490.580, 294.000],
  ["M9", 490.580, 298.000],
  ["M9", 490.580, 302.000],
  ["M9", 490.580, 306.000]
]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin reaches only the first stage of the two-flop reset synchronizer"

[[allow]]
what = "constant_output"
names = ["wr0_awlen", "wr0_awsize", "wr0_awburst", "wr0_wlast", "wr1_awlen", "wr1_awsize", "wr1_awburst", "wr1_wlast"]
reason = "every write is one 64-byte INCR beat, so these AXI fields are fixed by the interface"

[[allow]]
what = "constant_output"
names = ["wr0_awaddr[0]", "wr0_awaddr[1]", "wr0_awaddr[2]", "wr0_awaddr[3]", "wr0_awaddr[4]",
  "wr0_awaddr[5]", "wr1_awaddr[0]", "wr1_awaddr[1]", "wr1_awaddr[2]", "wr1_awaddr[3]",
  "wr1_awaddr[4]", "wr1_awaddr[5]"]
reason = "every write is one aligned 64-byte line, so the six low address bits are zero"

[[allow]]
what = "constant_output"
names = ["sem_increment[41]", "sem_increment[42]", "sem_increment[43]", "sem_increment[44]",
  "sem_increment[45]", "sem_increment[46]", "sem_increment[47]", "sem_increment[48]",
  "sem_increment[49]", "sem_increment[50]", "sem_increment[51]", "sem_increment[52]",
  "sem_increment[53]", "sem_increment[54]", "sem_increment[55]", "sem_increment[56]",
  "sem_increment[57]", "sem_increment[58]", "sem_increment[59]", "sem_increment[60]",
  "sem_increment[61]", "sem_increment[62]", "sem_increment[63]"]
reason = "the increment carries a packet count or a configuration read's 41-bit descriptor or 32-bit frame, so bits 63 to 41 are zero"

[[allow]]
what = "latch"
names = ["u_lockup_*"]
reason = "lockup latches where the top's scan chains enter a partition's chains; each opens on the low clock phase, so the partition's first flop takes the bit after the edge"

[[mode]]
name = "func"
sdc = ["constraints/rpe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_top_shift.sdc"]

[[macro]]
name = "rpe_slice"
lef = "build/rpe_slice/views/rpe_slice.lef"
gds = "build/rpe_slice/final.gds"
lib = { slow = "build/rpe_slice/views/rpe_slice_slow.lib", fast = "build/rpe_slice/views/rpe_slice_fast.lib", typical = "build/rpe_slice/views/rpe_slice_typical.lib" }

[[macro]]
name = "rpe_region_table"
lef = "build/rpe_region_table/views/rpe_region_table.lef"
gds = "build/rpe_region_table/final.gds"
lib = { slow = "build/rpe_region_table/views/rpe_region_table_slow.lib", fast = "build/rpe_region_table/views/rpe_region_table_fast.lib", typical = "build/rpe_region_table/views/rpe_region_table_typical.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the scan outputs low"

[[coverage.exclude]]
module = "rpe_slice_tracker"
text = ["default: begin"]
reason = "the sweep state is written only with its three named codes, so no input reaches the fourth and the default arm"
