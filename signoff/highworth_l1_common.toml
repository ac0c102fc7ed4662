# The audit of the constraints takes each of the top's 3,491 ports in turn,
# about two hours a mode (2,260 ports in 78 minutes on top run 28), past the
# doubled time-out, so every tool's time-out is tripled.
patience = 3

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# POWER
# The bump array that the grid script writes for each supply net into the
# top's build reports (power_sources.toml), copied here as it stands for the
# grid of the Highworth-L1 design specification, section Power plan.
[power]
sources.VDD = [
  ["M9", 36.160, 19.750], ["M9", 36.160, 25.750], ["M9", 36.160, 31.750], ["M9", 28.160, 19.750],
  ["M9", 28.160, 25.750], ["M9", 28.160, 31.750], ["M9", 36.160, 69.750], ["M9", 36.160, 75.750],
  ["M9", 36.160, 81.750], ["M9", 28.160, 69.750], ["M9", 28.160, 75.750], ["M9", 28.160, 81.750],
  ["M9", 36.160, 119.750], ["M9", 36.160, 125.750], ["M9", 36.160, 131.750], ["M9", 28.160, 119.750],
  ["M9", 28.160, 125.750], ["M9", 28.160, 131.750], ["M9", 36.160, 169.750], ["M9", 36.160, 175.750],
  ["M9", 36.160, 181.750], ["M9", 28.160, 169.750], ["M9", 28.160, 175.750], ["M9", 28.160, 181.750],
  ["M9", 36.160, 219.750], ["M9", 36.160, 225.750], ["M9", 36.160, 231.750], ["M9", 28.160, 219.750],
  ["M9", 28.160, 225.750], ["M9", 28.160, 231.750], ["M9", 36.160, 269.750], ["M9", 36.160, 275.750],
  ["M9", 36.160, 281.750], ["M9", 28.160, 269.750], ["M9", 28.160, 275.750], ["M9", 28.160, 281.750],
  ["M9", 36.160, 319.750], ["M9", 36.160, 325.750], ["M9", 36.160, 331.750], ["M9", 28.160, 319.750],
  ["M9", 28.160, 325.750], ["M9", 28.160, 331.750], ["M9", 36.160, 369.750], ["M9", 36.160, 375.750],
  ["M9", 36.160, 381.750], ["M9", 28.160, 369.750], ["M9", 28.160, 375.750], ["M9", 28.160, 381.750],
  ["M9", 36.160, 419.750], ["M9", 36.160, 425.750], ["M9", 36.160, 431.750], ["M9", 28.160, 419.750],
  ["M9", 28.160, 425.750], ["M9", 28.160, 431.750], ["M9", 36.160, 469.750], ["M9", 36.160, 475.750],
  ["M9", 36.160, 481.750], ["M9", 28.160, 469.750], ["M9", 28.160, 475.750], ["M9", 28.160, 481.750],
  ["M9", 84.160, 19.750], ["M9", 84.160, 25.750], ["M9", 84.160, 31.750], ["M9", 84.160, 69.750],
  ["M9", 84.160, 75.750], ["M9", 84.160, 81.750], ["M9", 84.160, 119.750], ["M9", 84.160, 125.750],
  ["M9", 84.160, 131.750], ["M9", 84.160, 169.750], ["M9", 84.160, 175.750], ["M9", 84.160, 181.750],
  ["M9", 84.160, 219.750], ["M9", 84.160, 225.750], ["M9", 84.160, 231.750], ["M9", 84.160, 269.750],
  ["M9", 84.160, 275.750], ["M9", 84.160, 281.750], ["M9", 84.160, 319.750], ["M9", 84.160, 325.750],
  ["M9", 84.160, 331.750], ["M9", 84.160, 369.750], ["M9", 84.160, 375.750], ["M9", 84.160, 381.750],
  ["M9", 84.160, 419.750], ["M9", 84.160, 425.750], ["M9", 84.160, 431.750], ["M9", 84.160, 469.750],
  ["M9", 84.160, 475.750], ["M9", 84.160, 481.750], ["M9", 140.160, 19.750], ["M9", 140.160, 25.750],
  ["M9", 140.160, 31.750], ["M9", 132.160, 19.750], ["M9", 132.160, 25.750], ["M9", 132.160, 31.750],
  ["M9", 140.160, 69.750], ["M9", 140.160, 75.750], ["M9", 140.160, 81.750], ["M9", 132.160, 69.750],
  ["M9", 132.160, 75.750], ["M9", 132.160, 81.750], ["M9", 140.160, 119.750], ["M9", 140.160, 125.750],
  ["M9", 140.160, 131.750], ["M9", 132.160, 119.750], ["M9", 132.160, 125.750], ["M9", 132.160, 131.750],
  ["M9", 140.160, 169.750], ["M9", 140.160, 175.750], ["M9", 140.160, 181.750], ["M9", 132.160, 169.750],
  ["M9", 132.160, 175.750], ["M9", 132.160, 181.750], ["M9", 140.160, 219.750], ["M9", 140.160, 225.750],
  ["M9", 140.160, 231.750], ["M9", 132.160, 219.750], ["M9", 132.160, 225.750], ["M9", 132.160, 231.750],
  ["M9", 140.160, 269.750], ["M9", 140.160, 275.750], ["M9", 140.160, 281.750], ["M9", 132.160, 269.750],
  ["M9", 132.160, 275.750], ["M9", 132.160, 281.750], ["M9", 140.160, 319.750], ["M9", 140.160, 325.750],
  ["M9", 140.160, 331.750], ["M9", 132.160, 319.750], ["M9", 132.160, 325.750], ["M9", 132.160, 331.750],
  ["M9", 140.160, 369.750], ["M9", 140.160, 375.750], ["M9", 140.160, 381.750], ["M9", 132.160, 369.750],
  ["M9", 132.160, 375.750], ["M9", 132.160, 381.750], ["M9", 140.160, 419.750], ["M9", 140.160, 425.750],
  ["M9", 140.160, 431.750], ["M9", 132.160, 419.750], ["M9", 132.160, 425.750], ["M9", 132.160, 431.750],
  ["M9", 140.160, 469.750], ["M9", 140.160, 475.750], ["M9", 140.160, 481.750], ["M9", 132.160, 469.750],
  ["M9", 132.160, 475.750], ["M9", 132.160, 481.750], ["M9", 188.160, 19.750], ["M9", 188.160, 25.750],
  ["M9", 188.160, 31.750], ["M9", 180.160, 19.750], ["M9", 180.160, 25.750], ["M9", 180.160, 31.750],
  ["M9", 188.160, 69.750], ["M9", 188.160, 75.750], ["M9", 188.160, 81.750], ["M9", 180.160, 69.750],
  ["M9", 180.160, 75.750], ["M9", 180.160, 81.750], ["M9", 188.160, 119.750], ["M9", 188.160, 125.750],
  ["M9", 188.160, 131.750], ["M9", 180.160, 119.750], ["M9", 180.160, 125.750], ["M9", 180.160, 131.750],
  ["M9", 188.160, 169.750], ["M9", 188.160, 175.750], ["M9", 188.160, 181.750], ["M9", 180.160, 169.750],
  ["M9", 180.160, 175.750], ["M9", 180.160, 181.750], ["M9", 188.160, 219.750], ["M9", 188.160, 225.750],
  ["M9", 188.160, 231.750], ["M9", 180.160, 219.750], ["M9", 180.160, 225.750], ["M9", 180.160, 231.750],
  ["M9", 188.160, 269.750], ["M9", 188.160, 275.750], ["M9", 188.160, 281.750], ["M9", 180.160, 269.750],
  ["M9", 180.160, 275.750], ["M9", 180.160, 281.750], ["M9", 188.160, 319.750], ["M9", 188.160, 325.750],
  ["M9", 188.160, 331.750], ["M9", 180.160, 319.750], ["M9", 180.160, 325.750], ["M9", 180.160, 331.750],
  ["M9", 188.160, 369.750], ["M9", 188.160, 375.750], ["M9", 188.160, 381.750], ["M9", 180.160, 369.750],
  ["M9", 180.160, 375.750], ["M9", 180.160, 381.750], ["M9", 188.160, 419.750], ["M9", 188.160, 425.750],
  ["M9", 188.160, 431.750], ["M9", 180.160, 419.750], ["M9", 180.160, 425.750], ["M9", 180.160, 431.750],
  ["M9", 188.160, 469.750], ["M9", 188.160, 475.750], ["M9", 188.160, 481.750], ["M9", 180.160, 469.750],
  ["M9", 180.160, 475.750], ["M9", 180.160, 481.750], ["M9", 236.160, 19.750], ["M9", 236.160, 25.750],
  ["M9", 236.160, 31.750], ["M9", 228.160, 19.750], ["M9", 228.160, 25.750], ["M9", 228.160, 31.750],
  ["M9", 236.160, 69.750], ["M9", 236.160, 75.750], ["M9", 236.160, 81.750], ["M9", 228.160, 69.750],
  ["M9", 228.160, 75.750], ["M9", 228.160, 81.750], ["M9", 236.160, 119.750], ["M9", 236.160, 125.750],
  ["M9", 236.160, 131.750], ["M9", 228.160, 119.750], ["M9", 228.160, 125.750], ["M9", 228.160, 131.750],
  ["M9", 236.160, 169.750], ["M9", 236.160, 175.750], ["M9", 236.160, 181.750], ["M9", 228.160, 169.750],
  ["M9", 228.160, 175.750], ["M9", 228.160, 181.750], ["M9", 236.160, 219.750], ["M9", 236.160, 225.750],
  ["M9", 236.160, 231.750], ["M9", 228.160, 219.750], ["M9", 228.160, 225.750], ["M9", 228.160, 231.750],
  ["M9", 236.160, 269.750], ["M9", 236.160, 275.750], ["M9", 236.160, 281.750], ["M9", 228.160, 269.750],
  ["M9", 228.160, 275.750], ["M9", 228.160, 281.750], ["M9", 236.160, 319.750], ["M9", 236.160, 325.750],
  ["M9", 236.160, 331.750], ["M9", 228.160, 319.750], ["M9", 228.160, 325.750], ["M9", 228.160, 331.750],
  ["M9", 236.160, 369.750], ["M9", 236.160, 375.750], ["M9", 236.160, 381.750], ["M9", 228.160, 369.750],
  ["M9", 228.160, 375.750], ["M9", 228.160, 381.750], ["M9", 236.160, 419.750], ["M9", 236.160, 425.750],
  ["M9", 236.160, 431.750], ["M9", 228.160, 419.750], ["M9", 228.160, 425.750], ["M9", 228.160, 431.750],
  ["M9", 236.160, 469.750], ["M9", 236.160, 475.750], ["M9", 236.160, 481.750], ["M9", 228.160, 469.750],
  ["M9", 228.160, 475.750], ["M9", 228.160, 481.750], ["M9", 284.160, 19.750], ["M9", 284.160, 25.750],
  ["M9", 284.160, 31.750], ["M9", 284.160, 69.750], ["M9", 284.160, 75.750], ["M9", 284.160, 81.750],
  ["M9", 284.160, 119.750], ["M9", 284.160, 125.750], ["M9", 284.160, 131.750], ["M9", 284.160, 169.750],
  ["M9", 284.160, 175.750], ["M9", 284.160, 181.750], ["M9", 284.160, 219.750], ["M9", 284.160, 225.750],
  ["M9", 284.160, 231.750], ["M9", 284.160, 269.750], ["M9", 284.160, 275.750], ["M9", 284.160, 281.750],
  ["M9", 284.160, 319.750], ["M9", 284.160, 325.750], ["M9", 284.160, 331.750], ["M9", 284.160, 369.750],
  ["M9", 284.160, 375.750], ["M9", 284.160, 381.750], ["M9", 284.160, 419.750], ["M9", 284.160, 425.750],
  ["M9", 284.160, 431.750], ["M9", 284.160, 469.750], ["M9", 284.160, 475.750], ["M9", 284.160, 481.750],
  ["M9", 340.160, 19.750], ["M9", 340.160, 25.750], ["M9", 340.160, 31.750], ["M9", 332.160, 19.750],
  ["M9", 332.160, 25.750], ["M9", 332.160, 31.750], ["M9", 340.160, 69.750], ["M9", 340.160, 75.750],
  ["M9", 340.160, 81.750], ["M9", 332.160, 69.750], ["M9", 332.160, 75.750], ["M9", 332.160, 81.750],
  ["M9", 340.160, 119.750], ["M9", 340.160, 125.750], ["M9", 340.160, 131.750], ["M9", 332.160, 119.750],
  ["M9", 332.160, 125.750], ["M9", 332.160, 131.750], ["M9", 340.160, 169.750], ["M9", 340.160, 175.750],
  ["M9", 340.160, 181.750], ["M9", 332.160, 169.750], ["M9", 332.160, 175.750], ["M9", 332.160, 181.750],
  ["M9", 340.160, 219.750], ["M9", 340.160, 225.750], ["M9", 340.160, 231.750], ["M9", 332.160, 219.750],
  ["M9", 332.160, 225.750], ["M9", 332.160, 231.750], ["M9", 340.160, 269.750], ["M9", 340.160, 275.750],
  ["M9", 340.160, 281.750], ["M9", 332.160, 269.750], ["M9", 332.160, 275.750], ["M9", 332.160, 281.750],
  ["M9", 340.160, 319.750], ["M9", 340.160, 325.750], ["M9", 340.160, 331.750], ["M9", 332.160, 319.750],
  ["M9", 332.160, 325.750], ["M9", 332.160, 331.750], ["M9", 340.160, 369.750], ["M9", 340.160, 375.750],
  ["M9", 340.160, 381.750], ["M9", 332.160, 369.750], ["M9", 332.160, 375.750], ["M9", 332.160, 381.750],
  ["M9", 340.160, 419.750], ["M9", 340.160, 425.750], ["M9", 340.160, 431.750], ["M9", 332.160, 419.750],
  ["M9", 332.160, 425.750], ["M9", 332.160, 431.750], ["M9", 340.160, 469.750], ["M9", 340.160, 475.750],
  ["M9", 340.160, 481.750], ["M9", 332.160, 469.750], ["M9", 332.160, 475.750], ["M9", 332.160, 481.750],
  ["M9", 388.160, 19.750], ["M9", 388.160, 25.750], ["M9", 388.160, 31.750], ["M9", 380.160, 19.750],
  ["M9", 380.160, 25.750], ["M9", 380.160, 31.750], ["M9", 388.160, 69.750], ["M9", 388.160, 75.750],
  ["M9", 388.160, 81.750], ["M9", 380.160, 69.750], ["M9", 380.160, 75.750], ["M9", 380.160, 81.750],
  ["M9", 388.160, 119.750], ["M9", 388.160, 125.750], ["M9", 388.160, 131.750], ["M9", 380.160, 119.750],
  ["M9", 380.160, 125.750], ["M9", 380.160, 131.750], ["M9", 388.160, 169.750], ["M9", 388.160, 175.750],
  ["M9", 388.160, 181.750], ["M9", 380.160, 169.750], ["M9", 380.160, 175.750], ["M9", 380.160, 181.750],
  ["M9", 388.160, 219.750], ["M9", 388.160, 225.750], ["M9", 388.160, 231.750], ["M9", 380.160, 219.750],
  ["M9", 380.160, 225.750], ["M9", 380.160, 231.750], ["M9", 388.160, 269.750], ["M9", 388.160, 275.750],
  ["M9", 388.160, 281.750], ["M9", 380.160, 269.750], ["M9", 380.160, 275.750], ["M9", 380.160, 281.750],
  ["M9", 388.160, 319.750], ["M9", 388.160, 325.750], ["M9", 388.160, 331.750], ["M9", 380.160, 319.750],
  ["M9", 380.160, 325.750], ["M9", 380.160, 331.750], ["M9", 388.160, 369.750], ["M9", 388.160, 375.750],
  ["M9", 388.160, 381.750], ["M9", 380.160, 369.750], ["M9", 380.160, 375.750], ["M9", 380.160, 381.750],
  ["M9", 388.160, 419.750], ["M9", 388.160, 425.750], ["M9", 388.160, 431.750], ["M9", 380.160, 419.750],
  ["M9", 380.160, 425.750], ["M9", 380.160, 431.750], ["M9", 388.160, 469.750], ["M9", 388.160, 475.750],
  ["M9", 388.160, 481.750], ["M9", 380.160, 469.750], ["M9", 380.160, 475.750], ["M9", 380.160, 481.750],
  ["M9", 436.160, 19.750], ["M9", 436.160, 25.750], ["M9", 436.160, 31.750], ["M9", 428.160, 19.750],
  ["M9", 428.160, 25.750], ["M9", 428.160, 31.750], ["M9", 436.160, 69.750], ["M9", 436.160, 75.750],
  ["M9", 436.160, 81.750], ["M9", 428.160, 69.750], ["M9", 428.160, 75.750], ["M9", 428.160, 81.750],
  ["M9", 436.160, 119.750], ["M9", 436.160, 125.750], ["M9", 436.160, 131.750], ["M9", 428.160, 119.750],
  ["M9", 428.160, 125.750], ["M9", 428.160, 131.750], ["M9", 436.160, 169.750], ["M9", 436.160, 175.750],
  ["M9", 436.160, 181.750], ["M9", 428.160, 169.750], ["M9", 428.160, 175.750], ["M9", 428.160, 181.750],
  ["M9", 436.160, 219.750], ["M9", 436.160, 225.750], ["M9", 436.160, 231.750], ["M9", 428.160, 219.750],
  ["M9", 428.160, 225.750], ["M9", 428.160, 231.750], ["M9", 436.160, 269.750], ["M9", 436.160, 275.750],
  ["M9", 436.160, 281.750], ["M9", 428.160, 269.750], ["M9", 428.160, 275.750], ["M9", 428.160, 281.750],
  ["M9", 436.160, 319.750], ["M9", 436.160, 325.750], ["M9", 436.160, 331.750], ["M9", 428.160, 319.750],
  ["M9", 428.160, 325.750], ["M9", 428.160, 331.750], ["M9", 436.160, 369.750], ["M9", 436.160, 375.750],
  ["M9", 436.160, 381.750], ["M9", 428.160, 369.750], ["M9", 428.160, 375.750], ["M9", 428.160, 381.750],
  ["M9", 436.160, 419.750], ["M9", 436.160, 425.750], ["M9", 436.160, 431.750], ["M9", 428.160, 419.750],
  ["M9", 428.160, 425.750], ["M9", 428.160, 431.750], ["M9", 436.160, 469.750], ["M9", 436.160, 475.750],
  ["M9", 436.160, 481.750], ["M9", 428.160, 469.750], ["M9", 428.160, 475.750], ["M9", 428.160, 481.750],
  ["M9", 484.160, 19.750], ["M9", 484.160, 25.750], ["M9", 484.160, 31.750], ["M9", 484.160, 69.750],
  ["M9", 484.160, 75.750], ["M9", 484.160, 81.750], ["M9", 484.160, 119.750], ["M9", 484.160, 125.750],
  ["M9", 484.160, 131.750], ["M9", 484.160, 169.750], ["M9", 484.160, 175.750], ["M9", 484.160, 181.750],
  ["M9", 484.160, 219.750], ["M9", 484.160, 225.750], ["M9", 484.160, 231.750], ["M9", 484.160, 269.750],
  ["M9", 484.160, 275.750], ["M9", 484.160, 281.750], ["M9", 484.160, 319.750], ["M9", 484.160, 325.750],
  ["M9", 484.160, 331.750], ["M9", 484.160, 369.750], ["M9", 484.160, 375.750], ["M9", 484.160, 381.750],
  ["M9", 484.160, 419.750], ["M9", 484.160, 425.750], ["M9", 484.160, 431.750], ["M9", 484.160, 469.750],
  ["M9", 484.160, 475.750], ["M9", 484.160, 481.750], ["M9", 540.160, 19.750], ["M9", 540.160, 25.750],
  ["M9", 540.160, 31.750], ["M9", 532.160, 19.750], ["M9", 532.160, 25.750], ["M9", 532.160, 31.750],
  ["M9", 540.160, 69.750], ["M9", 540.160, 75.750], ["M9", 540.160, 81.750], ["M9", 532.160, 69.750],
  ["M9", 532.160, 75.750], ["M9", 532.160, 81.750], ["M9", 540.160, 119.750], ["M9", 540.160, 125.750],
  ["M9", 540.160, 131.750], ["M9", 532.160, 119.750], ["M9", 532.160, 125.750], ["M9", 532.160, 131.750],
  ["M9", 540.160, 169.750], ["M9", 540.160, 175.750], ["M9", 540.160, 181.750], ["M9", 532.160, 169.750],
  ["M9", 532.160, 175.750], ["M9", 532.160, 181.750], ["M9", 540.160, 219.750], ["M9", 540.160, 225.750],
  ["M9", 540.160, 231.750], ["M9", 532.160, 219.750], ["M9", 532.160, 225.750], ["M9", 532.160, 231.750],
  ["M9", 540.160, 269.750], ["M9", 540.160, 275.750], ["M9", 540.160, 281.750], ["M9", 532.160, 269.750],
  ["M9", 532.160, 275.750], ["M9", 532.160, 281.750], ["M9", 540.160, 319.750], ["M9", 540.160, 325.750],
  ["M9", 540.160, 331.750], ["M9", 532.160, 319.750], ["M9", 532.160, 325.750], ["M9", 532.160, 331.750],
  ["M9", 540.160, 369.750], ["M9", 540.160, 375.750], ["M9", 540.160, 381.750], ["M9", 532.160, 369.750],
  ["M9", 532.160, 375.750], ["M9", 532.160, 381.750], ["M9", 540.160, 419.750], ["M9", 540.160, 425.750],
  ["M9", 540.160, 431.750], ["M9", 532.160, 419.750], ["M9", 532.160, 425.750], ["M9", 532.160, 431.750],
  ["M9", 540.160, 469.750], ["M9", 540.160, 475.750], ["M9", 540.160, 481.750], ["M9", 532.160, 469.750],
  ["M9", 532.160, 475.750], ["M9", 532.160, 481.750], ["M9", 588.160, 19.750], ["M9", 588.160, 25.750],
  ["M9", 588.160, 31.750], ["M9", 580.160, 19.750], ["M9", 580.160, 25.750], ["M9", 580.160, 31.750],
  ["M9", 588.160, 69.750], ["M9", 588.160, 75.750], ["M9", 588.160, 81.750], ["M9", 580.160, 69.750],
  ["M9", 580.160, 75.750], ["M9", 580.160, 81.750], ["M9", 588.160, 119.750], ["M9", 588.160, 125.750],
  ["M9", 588.160, 131.750], ["M9", 580.160, 119.750], ["M9", 580.160, 125.750], ["M9", 580.160, 131.750],
  ["M9", 588.160, 169.750], ["M9", 588.160, 175.750], ["M9", 588.160, 181.750], ["M9", 580.160, 169.750],
  ["M9", 580.160, 175.750], ["M9", 580.160, 181.750], ["M9", 588.160, 219.750], ["M9", 588.160, 225.750],
  ["M9", 588.160, 231.750], ["M9", 580.160, 219.750], ["M9", 580.160, 225.750], ["M9", 580.160, 231.750],
  ["M9", 588.160, 269.750], ["M9", 588.160, 275.750], ["M9", 588.160, 281.750], ["M9", 580.160, 269.750],
  ["M9", 580.160, 275.750], ["M9", 580.160, 281.750], ["M9", 588.160, 319.750], ["M9", 588.160, 325.750],
  ["M9", 588.160, 331.750], ["M9", 580.160, 319.750], ["M9", 580.160, 325.750], ["M9", 580.160, 331.750],
  ["M9", 588.160, 369.750], ["M9", 588.160, 375.750], ["M9", 588.160, 381.750], ["M9", 580.160, 369.750],
  ["M9", 580.160, 375.750], ["M9", 580.160, 381.750], ["M9", 588.160, 419.750], ["M9", 588.160, 425.750],
  ["M9", 588.160, 431.750], ["M9", 580.160, 419.750], ["M9", 580.160, 425.750], ["M9", 580.160, 431.750],
  ["M9", 588.160, 469.750], ["M9", 588.160, 475.750], ["M9", 588.160, 481.750], ["M9", 580.160, 469.750],
  ["M9", 580.160, 475.750], ["M9", 580.160, 481.750], ["M9", 636.160, 19.750], ["M9", 636.160, 25.750],
  ["M9", 636.160, 31.750], ["M9", 628.160, 19.750], ["M9", 628.160, 25.750], ["M9", 628.160, 31.750],
  ["M9", 636.160, 69.750], ["M9", 636.160, 75.750], ["M9", 636.160, 81.750], ["M9", 628.160, 69.750],
  ["M9", 628.160, 75.750], ["M9", 628.160, 81.750], ["M9", 636.160, 119.750], ["M9", 636.160, 125.750],
  ["M9", 636.160, 131.750], ["M9", 628.160, 119.750], ["M9", 628.160, 125.750], ["M9", 628.160, 131.750],
  ["M9", 636.160, 169.750], ["M9", 636.160, 175.750], ["M9", 636.160, 181.750], ["M9", 628.160, 169.750],
  ["M9", 628.160, 175.750], ["M9", 628.160, 181.750], ["M9", 636.160, 219.750], ["M9", 636.160, 225.750],
  ["M9", 636.160, 231.750], ["M9", 628.160, 219.750], ["M9", 628.160, 225.750], ["M9", 628.160, 231.750],
  ["M9", 636.160, 269.750], ["M9", 636.160, 275.750], ["M9", 636.160, 281.750], ["M9", 628.160, 269.750],
  ["M9", 628.160, 275.750], ["M9", 628.160, 281.750], ["M9", 636.160, 319.750], ["M9", 636.160, 325.750],
  ["M9", 636.160, 331.750], ["M9", 628.160, 319.750], ["M9", 628.160, 325.750], ["M9", 628.160, 331.750],
  ["M9", 636.160, 369.750], ["M9", 636.160, 375.750], ["M9", 636.160, 381.750], ["M9", 628.160, 369.750],
  ["M9", 628.160, 375.750], ["M9", 628.160, 381.750], ["M9", 636.160, 419.750], ["M9", 636.160, 425.750],
  ["M9", 636.160, 431.750], ["M9", 628.160, 419.750], ["M9", 628.160, 425.750], ["M9", 628.160, 431.750],
  ["M9", 636.160, 469.750], ["M9", 636.160, 475.750], ["M9", 636.160, 481.750], ["M9", 628.160, 469.750],
  ["M9", 628.160, 475.750], ["M9", 628.160, 481.750], ["M9", 684.160, 19.750], ["M9", 684.160, 25.750],
  ["M9", 684.160, 31.750], ["M9", 684.160, 69.750], ["M9", 684.160, 75.750], ["M9", 684.160, 81.750],
  ["M9", 684.160, 119.750], ["M9", 684.160, 125.750], ["M9", 684.160, 131.750], ["M9", 684.160, 169.750],
  ["M9", 684.160, 175.750], ["M9", 684.160, 181.750], ["M9", 684.160, 219.750], ["M9", 684.160, 225.750],
  ["M9", 684.160, 231.750], ["M9", 684.160, 269.750], ["M9", 684.160, 275.750], ["M9", 684.160, 281.750],
  ["M9", 684.160, 319.750], ["M9", 684.160, 325.750], ["M9", 684.160, 331.750], ["M9", 684.160, 369.750],
  ["M9", 684.160, 375.750], ["M9", 684.160, 381.750], ["M9", 684.160, 419.750], ["M9", 684.160, 425.750],
  ["M9", 684.160, 431.750], ["M9", 684.160, 469.750], ["M9", 684.160, 475.750], ["M9", 684.160, 481.750],
  ["M9", 740.160, 19.750], ["M9", 740.160, 25.750], ["M9", 740.160, 31.750], ["M9", 732.160, 19.750],
  ["M9", 732.160, 25.750], ["M9", 732.160, 31.750], ["M9", 740.160, 69.750], ["M9", 740.160, 75.750],
  ["M9", 740.160, 81.750], ["M9", 732.160, 69.750], ["M9", 732.160, 75.750], ["M9", 732.160, 81.750],
  ["M9", 740.160, 119.750], ["M9", 740.160, 125.750], ["M9", 740.160, 131.750], ["M9", 732.160, 119.750],
  ["M9", 732.160, 125.750], ["M9", 732.160, 131.750], ["M9", 740.160, 169.750], ["M9", 740.160, 175.750],
  ["M9", 740.160, 181.750], ["M9", 732.160, 169.750], ["M9", 732.160, 175.750], ["M9", 732.160, 181.750],
  ["M9", 740.160, 219.750], ["M9", 740.160, 225.750], ["M9", 740.160, 231.750], ["M9", 732.160, 219.750],
  ["M9", 732.160, 225.750], ["M9", 732.160, 231.750], ["M9", 740.160, 269.750], ["M9", 740.160, 275.750],
  ["M9", 740.160, 281.750], ["M9", 732.160, 269.750], ["M9", 732.160, 275.750], ["M9", 732.160, 281.750],
  ["M9", 740.160, 319.750], ["M9", 740.160, 325.750], ["M9", 740.160, 331.750], ["M9", 732.160, 319.750],
  ["M9", 732.160, 325.750], ["M9", 732.160, 331.750], ["M9", 740.160, 369.750], ["M9", 740.160, 375.750],
  ["M9", 740.160, 381.750], ["M9", 732.160, 369.750], ["M9", 732.160, 375.750], ["M9", 732.160, 381.750],
  ["M9", 740.160, 419.750], ["M9", 740.160, 425.750], ["M9", 740.160, 431.750], ["M9", 732.160, 419.750],
  ["M9", 732.160, 425.750], ["M9", 732.160, 431.750], ["M9", 740.160, 469.750], ["M9", 740.160, 475.750],
  ["M9", 740.160, 481.750], ["M9", 732.160, 469.750], ["M9", 732.160, 475.750], ["M9", 732.160, 481.750],
  ["M9", 788.160, 19.750], ["M9", 788.160, 25.750], ["M9", 788.160, 31.750], ["M9", 780.160, 19.750],
  ["M9", 780.160, 25.750], ["M9", 780.160, 31.750], ["M9", 788.160, 69.750], ["M9", 788.160, 75.750],
  ["M9", 788.160, 81.750], ["M9", 780.160, 69.750], ["M9", 780.160, 75.750], ["M9", 780.160, 81.750],
  ["M9", 788.160, 119.750], ["M9", 788.160, 125.750], ["M9", 788.160, 131.750], ["M9", 780.160, 119.750],
  ["M9", 780.160, 125.750], ["M9", 780.160, 131.750], ["M9", 788.160, 169.750], ["M9", 788.160, 175.750],
  ["M9", 788.160, 181.750], ["M9", 780.160, 169.750], ["M9", 780.160, 175.750], ["M9", 780.160, 181.750],
  ["M9", 788.160, 219.750], ["M9", 788.160, 225.750], ["M9", 788.160, 231.750], ["M9", 780.160, 219.750],
  ["M9", 780.160, 225.750], ["M9", 780.160, 231.750], ["M9", 788.160, 269.750], ["M9", 788.160, 275.750],
  ["M9", 788.160, 281.750], ["M9", 780.160, 269.750], ["M9", 780.160, 275.750], ["M9", 780.160, 281.750],
  ["M9", 788.160, 319.750], ["M9", 788.160, 325.750], ["M9", 788.160, 331.750], ["M9", 780.160, 319.750],
  ["M9", 780.160, 325.750], ["M9", 780.160, 331.750], ["M9", 788.160, 369.750], ["M9", 788.160, 375.750],
  ["M9", 788.160, 381.750], ["M9", 780.160, 369.750], ["M9", 780.160, 375.750], ["M9", 780.160, 381.750],
  ["M9", 788.160, 419.750], ["M9", 788.160, 425.750], ["M9", 788.160, 431.750], ["M9", 780.160, 419.750],
  ["M9", 780.160, 425.750], ["M9", 780.160, 431.750], ["M9", 788.160, 469.750], ["M9", 788.160, 475.750],
  ["M9", 788.160, 481.750], ["M9", 780.160, 469.750], ["M9", 780.160, 475.750], ["M9", 780.160, 481.750]
]
sources.VSS = [
  ["M9", 64.160, 44.750], ["M9", 64.160, 50.750], ["M9", 64.160, 56.750], ["M9", 56.160, 44.750],
  ["M9", 56.160, 50.750], ["M9", 56.160, 56.750], ["M9", 64.160, 94.750], ["M9", 64.160, 100.750],
  ["M9", 64.160, 106.750], ["M9", 56.160, 94.750], ["M9", 56.160, 100.750], ["M9", 56.160, 106.750],
  ["M9", 64.160, 144.750], ["M9", 64.160, 150.750], ["M9", 64.160, 156.750], ["M9", 56.160, 144.750],
  ["M9", 56.160, 150.750], ["M9", 56.160, 156.750], ["M9", 64.160, 194.750], ["M9", 64.160, 200.750],
  ["M9", 64.160, 206.750], ["M9", 56.160, 194.750], ["M9", 56.160, 200.750], ["M9", 56.160, 206.750],
  ["M9", 64.160, 244.750], ["M9", 64.160, 250.750], ["M9", 64.160, 256.750], ["M9", 56.160, 244.750],
  ["M9", 56.160, 250.750], ["M9", 56.160, 256.750], ["M9", 64.160, 294.750], ["M9", 64.160, 300.750],
  ["M9", 64.160, 306.750], ["M9", 56.160, 294.750], ["M9", 56.160, 300.750], ["M9", 56.160, 306.750],
  ["M9", 64.160, 344.750], ["M9", 64.160, 350.750], ["M9", 64.160, 356.750], ["M9", 56.160, 344.750],
  ["M9", 56.160, 350.750], ["M9", 56.160, 356.750], ["M9", 64.160, 394.750], ["M9", 64.160, 400.750],
  ["M9", 64.160, 406.750], ["M9", 56.160, 394.750], ["M9", 56.160, 400.750], ["M9", 56.160, 406.750],
  ["M9", 64.160, 444.750], ["M9", 64.160, 450.750], ["M9", 64.160, 456.750], ["M9", 56.160, 444.750],
  ["M9", 56.160, 450.750], ["M9", 56.160, 456.750], ["M9", 64.160, 494.750], ["M9", 64.160, 500.750],
  ["M9", 64.160, 506.750], ["M9", 56.160, 494.750], ["M9", 56.160, 500.750], ["M9", 56.160, 506.750],
  ["M9", 112.160, 44.750], ["M9", 112.160, 50.750], ["M9", 112.160, 56.750], ["M9", 104.160, 44.750],
  ["M9", 104.160, 50.750], ["M9", 104.160, 56.750], ["M9", 112.160, 94.750], ["M9", 112.160, 100.750],
  ["M9", 112.160, 106.750], ["M9", 104.160, 94.750], ["M9", 104.160, 100.750], ["M9", 104.160, 106.750],
  ["M9", 112.160, 144.750], ["M9", 112.160, 150.750], ["M9", 112.160, 156.750], ["M9", 104.160, 144.750],
  ["M9", 104.160, 150.750], ["M9", 104.160, 156.750], ["M9", 112.160, 194.750], ["M9", 112.160, 200.750],
  ["M9", 112.160, 206.750], ["M9", 104.160, 194.750], ["M9", 104.160, 200.750], ["M9", 104.160, 206.750],
  ["M9", 112.160, 244.750], ["M9", 112.160, 250.750], ["M9", 112.160, 256.750], ["M9", 104.160, 244.750],
  ["M9", 104.160, 250.750], ["M9", 104.160, 256.750], ["M9", 112.160, 294.750], ["M9", 112.160, 300.750],
  ["M9", 112.160, 306.750], ["M9", 104.160, 294.750], ["M9", 104.160, 300.750], ["M9", 104.160, 306.750],
  ["M9", 112.160, 344.750], ["M9", 112.160, 350.750], ["M9", 112.160, 356.750], ["M9", 104.160, 344.750],
  ["M9", 104.160, 350.750], ["M9", 104.160, 356.750], ["M9", 112.160, 394.750], ["M9", 112.160, 400.750],
  ["M9", 112.160, 406.750], ["M9", 104.160, 394.750], ["M9", 104.160, 400.750], ["M9", 104.160, 406.750],
  ["M9", 112.160, 444.750], ["M9", 112.160, 450.750], ["M9", 112.160, 456.750], ["M9", 104.160, 444.750],
  ["M9", 104.160, 450.750], ["M9", 104.160, 456.750], ["M9", 112.160, 494.750], ["M9", 112.160, 500.750],
  ["M9", 112.160, 506.750], ["M9", 104.160, 494.750], ["M9", 104.160, 500.750], ["M9", 104.160, 506.750],
  ["M9", 160.160, 44.750], ["M9", 160.160, 50.750], ["M9", 160.160, 56.750], ["M9", 152.160, 44.750],
  ["M9", 152.160, 50.750], ["M9", 152.160, 56.750], ["M9", 160.160, 94.750], ["M9", 160.160, 100.750],
  ["M9", 160.160, 106.750], ["M9", 152.160, 94.750], ["M9", 152.160, 100.750], ["M9", 152.160, 106.750],
  ["M9", 160.160, 144.750], ["M9", 160.160, 150.750], ["M9", 160.160, 156.750], ["M9", 152.160, 144.750],
  ["M9", 152.160, 150.750], ["M9", 152.160, 156.750], ["M9", 160.160, 194.750], ["M9", 160.160, 200.750],
  ["M9", 160.160, 206.750], ["M9", 152.160, 194.750], ["M9", 152.160, 200.750], ["M9", 152.160, 206.750],
  ["M9", 160.160, 244.750], ["M9", 160.160, 250.750], ["M9", 160.160, 256.750], ["M9", 152.160, 244.750],
  ["M9", 152.160, 250.750], ["M9", 152.160, 256.750], ["M9", 160.160, 294.750], ["M9", 160.160, 300.750],
  ["M9", 160.160, 306.750], ["M9", 152.160, 294.750], ["M9", 152.160, 300.750], ["M9", 152.160, 306.750],
  ["M9", 160.160, 344.750], ["M9", 160.160, 350.750], ["M9", 160.160, 356.750], ["M9", 152.160, 344.750],
  ["M9", 152.160, 350.750], ["M9", 152.160, 356.750], ["M9", 160.160, 394.750], ["M9", 160.160, 400.750],
  ["M9", 160.160, 406.750], ["M9", 152.160, 394.750], ["M9", 152.160, 400.750], ["M9", 152.160, 406.750],
  ["M9", 160.160, 444.750], ["M9", 160.160, 450.750], ["M9", 160.160, 456.750], ["M9", 152.160, 444.750],
  ["M9", 152.160, 450.750], ["M9", 152.160, 456.750], ["M9", 160.160, 494.750], ["M9", 160.160, 500.750],
  ["M9", 160.160, 506.750], ["M9", 152.160, 494.750], ["M9", 152.160, 500.750], ["M9", 152.160, 506.750],
  ["M9", 208.160, 44.750], ["M9", 208.160, 50.750], ["M9", 208.160, 56.750], ["M9", 208.160, 94.750],
  ["M9", 208.160, 100.750], ["M9", 208.160, 106.750], ["M9", 208.160, 144.750], ["M9", 208.160, 150.750],
  ["M9", 208.160, 156.750], ["M9", 208.160, 194.750], ["M9", 208.160, 200.750], ["M9", 208.160, 206.750],
  ["M9", 208.160, 244.750], ["M9", 208.160, 250.750], ["M9", 208.160, 256.750], ["M9", 208.160, 294.750],
  ["M9", 208.160, 300.750], ["M9", 208.160, 306.750], ["M9", 208.160, 344.750], ["M9", 208.160, 350.750],
  ["M9", 208.160, 356.750], ["M9", 208.160, 394.750], ["M9", 208.160, 400.750], ["M9", 208.160, 406.750],
  ["M9", 208.160, 444.750], ["M9", 208.160, 450.750], ["M9", 208.160, 456.750], ["M9", 208.160, 494.750],
  ["M9", 208.160, 500.750], ["M9", 208.160, 506.750], ["M9", 264.160, 44.750], ["M9", 264.160, 50.750],
  ["M9", 264.160, 56.750], ["M9", 256.160, 44.750], ["M9", 256.160, 50.750], ["M9", 256.160, 56.750],
  ["M9", 264.160, 94.750], ["M9", 264.160, 100.750], ["M9", 264.160, 106.750], ["M9", 256.160, 94.750],
  ["M9", 256.160, 100.750], ["M9", 256.160, 106.750], ["M9", 264.160, 144.750], ["M9", 264.160, 150.750],
  ["M9", 264.160, 156.750], ["M9", 256.160, 144.750], ["M9", 256.160, 150.750], ["M9", 256.160, 156.750],
  ["M9", 264.160, 194.750], ["M9", 264.160, 200.750], ["M9", 264.160, 206.750], ["M9", 256.160, 194.750],
  ["M9", 256.160, 200.750], ["M9", 256.160, 206.750], ["M9", 264.160, 244.750], ["M9", 264.160, 250.750],
  ["M9", 264.160, 256.750], ["M9", 256.160, 244.750], ["M9", 256.160, 250.750], ["M9", 256.160, 256.750],
  ["M9", 264.160, 294.750], ["M9", 264.160, 300.750], ["M9", 264.160, 306.750], ["M9", 256.160, 294.750],
  ["M9", 256.160, 300.750], ["M9", 256.160, 306.750], ["M9", 264.160, 344.750], ["M9", 264.160, 350.750],
  ["M9", 264.160, 356.750], ["M9", 256.160, 344.750], ["M9", 256.160, 350.750], ["M9", 256.160, 356.750],
  ["M9", 264.160, 394.750], ["M9", 264.160, 400.750], ["M9", 264.160, 406.750], ["M9", 256.160, 394.750],
  ["M9", 256.160, 400.750], ["M9", 256.160, 406.750], ["M9", 264.160, 444.750], ["M9", 264.160, 450.750],
  ["M9", 264.160, 456.750], ["M9", 256.160, 444.750], ["M9", 256.160, 450.750], ["M9", 256.160, 456.750],
  ["M9", 264.160, 494.750], ["M9", 264.160, 500.750], ["M9", 264.160, 506.750], ["M9", 256.160, 494.750],
  ["M9", 256.160, 500.750], ["M9", 256.160, 506.750], ["M9", 312.160, 44.750], ["M9", 312.160, 50.750],
  ["M9", 312.160, 56.750], ["M9", 304.160, 44.750], ["M9", 304.160, 50.750], ["M9", 304.160, 56.750],
  ["M9", 312.160, 94.750], ["M9", 312.160, 100.750], ["M9", 312.160, 106.750], ["M9", 304.160, 94.750],
  ["M9", 304.160, 100.750], ["M9", 304.160, 106.750], ["M9", 312.160, 144.750], ["M9", 312.160, 150.750],
  ["M9", 312.160, 156.750], ["M9", 304.160, 144.750], ["M9", 304.160, 150.750], ["M9", 304.160, 156.750],
  ["M9", 312.160, 194.750], ["M9", 312.160, 200.750], ["M9", 312.160, 206.750], ["M9", 304.160, 194.750],
  ["M9", 304.160, 200.750], ["M9", 304.160, 206.750], ["M9", 312.160, 244.750], ["M9", 312.160, 250.750],
  ["M9", 312.160, 256.750], ["M9", 304.160, 244.750], ["M9", 304.160, 250.750], ["M9", 304.160, 256.750],
  ["M9", 312.160, 294.750], ["M9", 312.160, 300.750], ["M9", 312.160, 306.750], ["M9", 304.160, 294.750],
  ["M9", 304.160, 300.750], ["M9", 304.160, 306.750], ["M9", 312.160, 344.750], ["M9", 312.160, 350.750],
  ["M9", 312.160, 356.750], ["M9", 304.160, 344.750], ["M9", 304.160, 350.750], ["M9", 304.160, 356.750],
  ["M9", 312.160, 394.750], ["M9", 312.160, 400.750], ["M9", 312.160, 406.750], ["M9", 304.160, 394.750],
  ["M9", 304.160, 400.750], ["M9", 304.160, 406.750], ["M9", 312.160, 444.750], ["M9", 312.160, 450.750],
  ["M9", 312.160, 456.750], ["M9", 304.160, 444.750], ["M9", 304.160, 450.750], ["M9", 304.160, 456.750],
  ["M9", 312.160, 494.750], ["M9", 312.160, 500.750], ["M9", 312.160, 506.750], ["M9", 304.160, 494.750],
  ["M9", 304.160, 500.750], ["M9", 304.160, 506.750], ["M9", 360.160, 44.750], ["M9", 360.160, 50.750],
  ["M9", 360.160, 56.750], ["M9", 352.160, 44.750], ["M9", 352.160, 50.750], ["M9", 352.160, 56.750],
  ["M9", 360.160, 94.750], ["M9", 360.160, 100.750], ["M9", 360.160, 106.750], ["M9", 352.160, 94.750],
  ["M9", 352.160, 100.750], ["M9", 352.160, 106.750], ["M9", 360.160, 144.750], ["M9", 360.160, 150.750],
  ["M9", 360.160, 156.750], ["M9", 352.160, 144.750], ["M9", 352.160, 150.750], ["M9", 352.160, 156.750],
  ["M9", 360.160, 194.750], ["M9", 360.160, 200.750], ["M9", 360.160, 206.750], ["M9", 352.160, 194.750],
  ["M9", 352.160, 200.750], ["M9", 352.160, 206.750], ["M9", 360.160, 244.750], ["M9", 360.160, 250.750],
  ["M9", 360.160, 256.750], ["M9", 352.160, 244.750], ["M9", 352.160, 250.750], ["M9", 352.160, 256.750],
  ["M9", 360.160, 294.750], ["M9", 360.160, 300.750], ["M9", 360.160, 306.750], ["M9", 352.160, 294.750],
  ["M9", 352.160, 300.750], ["M9", 352.160, 306.750], ["M9", 360.160, 344.750], ["M9", 360.160, 350.750],
  ["M9", 360.160, 356.750], ["M9", 352.160, 344.750], ["M9", 352.160, 350.750], ["M9", 352.160, 356.750],
  ["M9", 360.160, 394.750], ["M9", 360.160, 400.750], ["M9", 360.160, 406.750], ["M9", 352.160, 394.750],
  ["M9", 352.160, 400.750], ["M9", 352.160, 406.750], ["M9", 360.160, 444.750], ["M9", 360.160, 450.750],
  ["M9", 360.160, 456.750], ["M9", 352.160, 444.750], ["M9", 352.160, 450.750], ["M9", 352.160, 456.750],
  ["M9", 360.160, 494.750], ["M9", 360.160, 500.750], ["M9", 360.160, 506.750], ["M9", 352.160, 494.750],
  ["M9", 352.160, 500.750], ["M9", 352.160, 506.750], ["M9", 408.160, 44.750], ["M9", 408.160, 50.750],
  ["M9", 408.160, 56.750], ["M9", 408.160, 94.750], ["M9", 408.160, 100.750], ["M9", 408.160, 106.750],
  ["M9", 408.160, 144.750], ["M9", 408.160, 150.750], ["M9", 408.160, 156.750], ["M9", 408.160, 194.750],
  ["M9", 408.160, 200.750], ["M9", 408.160, 206.750], ["M9", 408.160, 244.750], ["M9", 408.160, 250.750],
  ["M9", 408.160, 256.750], ["M9", 408.160, 294.750], ["M9", 408.160, 300.750], ["M9", 408.160, 306.750],
  ["M9", 408.160, 344.750], ["M9", 408.160, 350.750], ["M9", 408.160, 356.750], ["M9", 408.160, 394.750],
  ["M9", 408.160, 400.750], ["M9", 408.160, 406.750], ["M9", 408.160, 444.750], ["M9", 408.160, 450.750],
  ["M9", 408.160, 456.750], ["M9", 408.160, 494.750], ["M9", 408.160, 500.750], ["M9", 408.160, 506.750],
  ["M9", 464.160, 44.750], ["M9", 464.160, 50.750], ["M9", 464.160, 56.750], ["M9", 456.160, 44.750],
  ["M9", 456.160, 50.750], ["M9", 456.160, 56.750], ["M9", 464.160, 94.750], ["M9", 464.160, 100.750],
  ["M9", 464.160, 106.750], ["M9", 456.160, 94.750], ["M9", 456.160, 100.750], ["M9", 456.160, 106.750],
  ["M9", 464.160, 144.750], ["M9", 464.160, 150.750], ["M9", 464.160, 156.750], ["M9", 456.160, 144.750],
  ["M9", 456.160, 150.750], ["M9", 456.160, 156.750], ["M9", 464.160, 194.750], ["M9", 464.160, 200.750],
  ["M9", 464.160, 206.750], ["M9", 456.160, 194.750], ["M9", 456.160, 200.750], ["M9", 456.160, 206.750],
  ["M9", 464.160, 244.750], ["M9", 464.160, 250.750], ["M9", 464.160, 256.750], ["M9", 456.160, 244.750],
  ["M9", 456.160, 250.750], ["M9", 456.160, 256.750], ["M9", 464.160, 294.750], ["M9", 464.160, 300.750],
  ["M9", 464.160, 306.750], ["M9", 456.160, 294.750], ["M9", 456.160, 300.750], ["M9", 456.160, 306.750],
  ["M9", 464.160, 344.750], ["M9", 464.160, 350.750], ["M9", 464.160, 356.750], ["M9", 456.160, 344.750],
  ["M9", 456.160, 350.750], ["M9", 456.160, 356.750], ["M9", 464.160, 394.750], ["M9", 464.160, 400.750],
  ["M9", 464.160, 406.750], ["M9", 456.160, 394.750], ["M9", 456.160, 400.750], ["M9", 456.160, 406.750],
  ["M9", 464.160, 444.750], ["M9", 464.160, 450.750], ["M9", 464.160, 456.750], ["M9", 456.160, 444.750],
  ["M9", 456.160, 450.750], ["M9", 456.160, 456.750], ["M9", 464.160, 494.750], ["M9", 464.160, 500.750],
  ["M9", 464.160, 506.750], ["M9", 456.160, 494.750], ["M9", 456.160, 500.750], ["M9", 456.160, 506.750],
  ["M9", 512.160, 44.750], ["M9", 512.160, 50.750], ["M9", 512.160, 56.750], ["M9", 504.160, 44.750],
  ["M9", 504.160, 50.750], ["M9", 504.160, 56.750], ["M9", 512.160, 94.750], ["M9", 512.160, 100.750],
  ["M9", 512.160, 106.750], ["M9", 504.160, 94.750], ["M9", 504.160, 100.750], ["M9", 504.160, 106.750],
  ["M9", 512.160, 144.750], ["M9", 512.160, 150.750], ["M9", 512.160, 156.750], ["M9", 504.160, 144.750],
  ["M9", 504.160, 150.750], ["M9", 504.160, 156.750], ["M9", 512.160, 194.750], ["M9", 512.160, 200.750],
  ["M9", 512.160, 206.750], ["M9", 504.160, 194.750], ["M9", 504.160, 200.750], ["M9", 504.160, 206.750],
  ["M9", 512.160, 244.750], ["M9", 512.160, 250.750], ["M9", 512.160, 256.750], ["M9", 504.160, 244.750],
  ["M9", 504.160, 250.750], ["M9", 504.160, 256.750], ["M9", 512.160, 294.750], ["M9", 512.160, 300.750],
  ["M9", 512.160, 306.750], ["M9", 504.160, 294.750], ["M9", 504.160, 300.750], ["M9", 504.160, 306.750],
  ["M9", 512.160, 344.750], ["M9", 512.160, 350.750], ["M9", 512.160, 356.750], ["M9", 504.160, 344.750],
  ["M9", 504.160, 350.750], ["M9", 504.160, 356.750], ["M9", 512.160, 394.750], ["M9", 512.160, 400.750],
  ["M9", 512.160, 406.750], ["M9", 504.160, 394.750], ["M9", 504.160, 400.750], ["M9", 504.160, 406.750],
  ["M9", 512.160, 444.750], ["M9", 512.160, 450.750], ["M9", 512.160, 456.750], ["M9", 504.160, 444.750],
  ["M9", 504.160, 450.750], ["M9", 504.160, 456.750], ["M9", 512.160, 494.750], ["M9", 512.160, 500.750],
  ["M9", 512.160, 506.750], ["M9", 504.160, 494.750], ["M9", 504.160, 500.750], ["M9", 504.160, 506.750],
  ["M9", 560.160, 44.750], ["M9", 560.160, 50.750], ["M9", 560.160, 56.750], ["M9", 552.160, 44.750],
  ["M9", 552.160, 50.750], ["M9", 552.160, 56.750], ["M9", 560.160, 94.750], ["M9", 560.160, 100.750],
  ["M9", 560.160, 106.750], ["M9", 552.160, 94.750], ["M9", 552.160, 100.750], ["M9", 552.160, 106.750],
  ["M9", 560.160, 144.750], ["M9", 560.160, 150.750], ["M9", 560.160, 156.750], ["M9", 552.160, 144.750],
  ["M9", 552.160, 150.750], ["M9", 552.160, 156.750], ["M9", 560.160, 194.750], ["M9", 560.160, 200.750],
  ["M9", 560.160, 206.750], ["M9", 552.160, 194.750], ["M9", 552.160, 200.750], ["M9", 552.160, 206.750],
  ["M9", 560.160, 244.750], ["M9", 560.160, 250.750], ["M9", 560.160, 256.750], ["M9", 552.160, 244.750],
  ["M9", 552.160, 250.750], ["M9", 552.160, 256.750], ["M9", 560.160, 294.750], ["M9", 560.160, 300.750],
  ["M9", 560.160, 306.750], ["M9", 552.160, 294.750], ["M9", 552.160, 300.750], ["M9", 552.160, 306.750],
  ["M9", 560.160, 344.750], ["M9", 560.160, 350.750], ["M9", 560.160, 356.750], ["M9", 552.160, 344.750],
  ["M9", 552.160, 350.750], ["M9", 552.160, 356.750], ["M9", 560.160, 394.750], ["M9", 560.160, 400.750],
  ["M9", 560.160, 406.750], ["M9", 552.160, 394.750], ["M9", 552.160, 400.750], ["M9", 552.160, 406.750],
  ["M9", 560.160, 444.750], ["M9", 560.160, 450.750], ["M9", 560.160, 456.750], ["M9", 552.160, 444.750],
  ["M9", 552.160, 450.750], ["M9", 552.160, 456.750], ["M9", 560.160, 494.750], ["M9", 560.160, 500.750],
  ["M9", 560.160, 506.750], ["M9", 552.160, 494.750], ["M9", 552.160, 500.750], ["M9", 552.160, 506.750],
  ["M9", 608.160, 44.750], ["M9", 608.160, 50.750], ["M9", 608.160, 56.750], ["M9", 608.160, 94.750],
  ["M9", 608.160, 100.750], ["M9", 608.160, 106.750], ["M9", 608.160, 144.750], ["M9", 608.160, 150.750],
  ["M9", 608.160, 156.750], ["M9", 608.160, 194.750], ["M9", 608.160, 200.750], ["M9", 608.160, 206.750],
  ["M9", 608.160, 244.750], ["M9", 608.160, 250.750], ["M9", 608.160, 256.750], ["M9", 608.160, 294.750],
  ["M9", 608.160, 300.750], ["M9", 608.160, 306.750], ["M9", 608.160, 344.750], ["M9", 608.160, 350.750],
  ["M9", 608.160, 356.750], ["M9", 608.160, 394.750], ["M9", 608.160, 400.750], ["M9", 608.160, 406.750],
  ["M9", 608.160, 444.750], ["M9", 608.160, 450.750], ["M9", 608.160, 456.750], ["M9", 608.160, 494.750],
  ["M9", 608.160, 500.750], ["M9", 608.160, 506.750], ["M9", 664.160, 44.750], ["M9", 664.160, 50.750],
  ["M9", 664.160, 56.750], ["M9", 656.160, 44.750], ["M9", 656.160, 50.750], ["M9", 656.160, 56.750],
  ["M9", 664.160, 94.750], ["M9", 664.160, 100.750], ["M9", 664.160, 106.750], ["M9", 656.160, 94.750],
  ["M9", 656.160, 100.750], ["M9", 656.160, 106.750], ["M9", 664.160, 144.750], ["M9", 664.160, 150.750],
  ["M9", 664.160, 156.750], ["M9", 656.160, 144.750], ["M9", 656.160, 150.750], ["M9", 656.160, 156.750],
  ["M9", 664.160, 194.750], ["M9", 664.160, 200.750], ["M9", 664.160, 206.750], ["M9", 656.160, 194.750],
  ["M9", 656.160, 200.750], ["M9", 656.160, 206.750], ["M9", 664.160, 244.750], ["M9", 664.160, 250.750],
  ["M9", 664.160, 256.750], ["M9", 656.160, 244.750], ["M9", 656.160, 250.750], ["M9", 656.160, 256.750],
  ["M9", 664.160, 294.750], ["M9", 664.160, 300.750], ["M9", 664.160, 306.750], ["M9", 656.160, 294.750],
  ["M9", 656.160, 300.750], ["M9", 656.160, 306.750], ["M9", 664.160, 344.750], ["M9", 664.160, 350.750],
  ["M9", 664.160, 356.750], ["M9", 656.160, 344.750], ["M9", 656.160, 350.750], ["M9", 656.160, 356.750],
  ["M9", 664.160, 394.750], ["M9", 664.160, 400.750], ["M9", 664.160, 406.750], ["M9", 656.160, 394.750],
  ["M9", 656.160, 400.750], ["M9", 656.160, 406.750], ["M9", 664.160, 444.750], ["M9", 664.160, 450.750],
  ["M9", 664.160, 456.750], ["M9", 656.160, 444.750], ["M9", 656.160, 450.750], ["M9", 656.160, 456.750],
  ["M9", 664.160, 494.750], ["M9", 664.160, 500.750], ["M9", 664.160, 506.750], ["M9", 656.160, 494.750],
  ["M9", 656.160, 500.750], ["M9", 656.160, 506.750], ["M9", 712.160, 44.750], ["M9", 712.160, 50.750],
  ["M9", 712.160, 56.750], ["M9", 704.160, 44.750], ["M9", 704.160, 50.750], ["M9", 704.160, 56.750],
  ["M9", 712.160, 94.750], ["M9", 712.160, 100.750], ["M9", 712.160, 106.750], ["M9", 704.160, 94.750],
  ["M9", 704.160, 100.750], ["M9", 704.160, 106.750], ["M9", 712.160, 144.750], ["M9", 712.160, 150.750],
  ["M9", 712.160, 156.750], ["M9", 704.160, 144.750], ["M9", 704.160, 150.750], ["M9", 704.160, 156.750],
  ["M9", 712.160, 194.750], ["M9", 712.160, 200.750], ["M9", 712.160, 206.750], ["M9", 704.160, 194.750],
  ["M9", 704.160, 200.750], ["M9", 704.160, 206.750], ["M9", 712.160, 244.750], ["M9", 712.160, 250.750],
  ["M9", 712.160, 256.750], ["M9", 704.160, 244.750], ["M9", 704.160, 250.750], ["M9", 704.160, 256.750],
  ["M9", 712.160, 294.750], ["M9", 712.160, 300.750], ["M9", 712.160, 306.750], ["M9", 704.160, 294.750],
  ["M9", 704.160, 300.750], ["M9", 704.160, 306.750], ["M9", 712.160, 344.750], ["M9", 712.160, 350.750],
  ["M9", 712.160, 356.750], ["M9", 704.160, 344.750], ["M9", 704.160, 350.750], ["M9", 704.160, 356.750],
  ["M9", 712.160, 394.750], ["M9", 712.160, 400.750], ["M9", 712.160, 406.750], ["M9", 704.160, 394.750],
  ["M9", 704.160, 400.750], ["M9", 704.160, 406.750], ["M9", 712.160, 444.750], ["M9", 712.160, 450.750],
  ["M9", 712.160, 456.750], ["M9", 704.160, 444.750], ["M9", 704.160, 450.750], ["M9", 704.160, 456.750],
  ["M9", 712.160, 494.750], ["M9", 712.160, 500.750], ["M9", 712.160, 506.750], ["M9", 704.160, 494.750],
  ["M9", 704.160, 500.750], ["M9", 704.160, 506.750], ["M9", 760.160, 44.750], ["M9", 760.160, 50.750],
  ["M9", 760.160, 56.750], ["M9", 752.160, 44.750], ["M9", 752.160, 50.750], ["M9", 752.160, 56.750],
  ["M9", 760.160, 94.750], ["M9", 760.160, 100.750], ["M9", 760.160, 106.750], ["M9", 752.160, 94.750],
  ["M9", 752.160, 100.750], ["M9", 752.160, 106.750], ["M9", 760.160, 144.750], ["M9", 760.160, 150.750],
  ["M9", 760.160, 156.750], ["M9", 752.160, 144.750], ["M9", 752.160, 150.750], ["M9", 752.160, 156.750],
  ["M9", 760.160, 194.750], ["M9", 760.160, 200.750], ["M9", 760.160, 206.750], ["M9", 752.160, 194.750],
  ["M9", 752.160, 200.750], ["M9", 752.160, 206.750], ["M9", 760.160, 244.750], ["M9", 760.160, 250.750],
  ["M9", 760.160, 256.750], ["M9", 752.160, 244.750], ["M9", 752.160, 250.750], ["M9", 752.160, 256.750],
  ["M9", 760.160, 294.750], ["M9", 760.160, 300.750], ["M9", 760.160, 306.750], ["M9", 752.160, 294.750],
  ["M9", 752.160, 300.750], ["M9", 752.160, 306.750], ["M9", 760.160, 344.750], ["M9", 760.160, 350.750],
  ["M9", 760.160, 356.750], ["M9", 752.160, 344.750], ["M9", 752.160, 350.750], ["M9", 752.160, 356.750],
  ["M9", 760.160, 394.750], ["M9", 760.160, 400.750], ["M9", 760.160, 406.750], ["M9", 752.160, 394.750],
  ["M9", 752.160, 400.750], ["M9", 752.160, 406.750], ["M9", 760.160, 444.750], ["M9", 760.160, 450.750],
  ["M9", 760.160, 456.750], ["M9", 752.160, 444.750], ["M9", 752.160, 450.750], ["M9", 752.160, 456.750],
  ["M9", 760.160, 494.750], ["M9", 760.160, 500.750], ["M9", 760.160, 506.750], ["M9", 752.160, 494.750],
  ["M9", 752.160, 500.750], ["M9", 752.160, 506.750], ["M9", 808.160, 44.750], ["M9", 808.160, 50.750],
  ["M9", 808.160, 56.750], ["M9", 808.160, 94.750], ["M9", 808.160, 100.750], ["M9", 808.160, 106.750],
  ["M9", 808.160, 144.750], ["M9", 808.160, 150.750], ["M9", 808.160, 156.750], ["M9", 808.160, 194.750],
  ["M9", 808.160, 200.750], ["M9", 808.160, 206.750], ["M9", 808.160, 244.750], ["M9", 808.160, 250.750],
  ["M9", 808.160, 256.750], ["M9", 808.160, 294.750], ["M9", 808.160, 300.750], ["M9", 808.160, 306.750],
  ["M9", 808.160, 344.750], ["M9", 808.160, 350.750], ["M9", 808.160, 356.750], ["M9", 808.160, 394.750],
  ["M9", 808.160, 400.750], ["M9", 808.160, 406.750], ["M9", 808.160, 444.750], ["M9", 808.160, 450.750],
  ["M9", 808.160, 456.750], ["M9", 808.160, 494.750], ["M9", 808.160, 500.750], ["M9", 808.160, 506.750]
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/highworth_l1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/highworth_l1.sdc"]

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and is released through two-flop synchronisers, one in the west strip for the request and response ports and the internal reset, one in the east strip for the fabric outputs"

# SCAN
[[inserted]]
hold = { scan_en = 0, "l1_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched after placement, through the banks' own chains; a bank's scan inputs reach only the scan inputs of its flip-flops, which scan_en = 0 deselects, as the bank's own equivalence run proves"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["req1_addr[0]", "req1_addr[1]", "req1_addr[2]", "req1_addr[3]", "req1_addr[4]", "req1_addr[5]"]
reason = "the byte offset within a sector on request port 1; the banks take sector addresses and byte masks, and only port 0 carries configuration packets, whose register address uses these bits (Highworth-L1 design specification, Purpose and architecture)"
