Noise peaks
===========

Peak heights and volumes of the frame model, from ``python3 -m
model.noise_peaks 300 4 40`` with 4 processes on 2026-12-30. The run was
made on commit 35e36d4 with ``model/noise_peaks.py`` as it was committed in
b6fea34. No other model file differs between the two. It took 21 minutes 55
seconds. This section was written from the run's output, which is copied
below unchanged. The peak unit counts a surface by the rule of commit
b1447ae (peak section, "Estimate"): alone when its height is positive and
h x 2^e reaches T or its volume V x 2^e reaches 3 T, and otherwise, with the
other surface, when both heights are positive, the maxima agree and the two
volumes together reach 4 T. T is the reset ``PEAK_THRESHOLD`` (8,388,608).

The first nine kinds show a picture that no two frames share. In the first
seven the band shows the bench's texture at whole-pixel moves, as in the
runs at 413ee77. In "new smooth scenes in both" and "flat 50,000, grain
+-300 in both" both regions show content that is new in every frame (a
smooth scene at a random grid phase, or a flat picture with grain), so that
neither counts alone and only the joint rule can give an estimate. The six
shared kinds show content that two frames share: the band's texture with a
smooth scene moving with it by whole pixels, and fine scenes in both
regions that move together, at quarter-pixel positions within +-3 pixels,
the same with the scene's grain at +-1,000, at whole-pixel positions within
+-4 pixels with sensor noise of +-1,000 new in every frame, and at
quarter-pixel positions with that noise. Each kind takes 60 runs of six
frames, and the first frame of a run has no previous frame, so 300 frames
per kind carry surfaces. The fixed moves take 40 pairs of frames each, new
seeds in every pair.

The columns are as follows.

* Heights and volumes are the raw values times 2^exponent, in the units of
  ``PEAK_THRESHOLD``. "band" is the perforation surface and "pic." the
  picture surface. The shared tables give each surface's smallest figure
  over the frames, which need not come from one frame.
* "counted" is the number of frames whose picture counts. "worst error" is
  the largest distance of an estimate from the move, in 1/64 pixel, over
  the frames with an estimate (for the uncorrelated kinds, those whose
  picture counts). No move is true for new content in both regions, where
  the error would be the estimate's distance from zero.
* "estimate" is the number of frames with any estimate, "agreeing" the
  number whose two maxima agree and "largest sum" the largest
  (V_perf + V_pic) x 2^e among those.
* Each shared frame is listed under the first rule that gives it an
  estimate: "height" when a surface's height counts, "volume" when no
  height does but a volume counts alone, "joint" when only the joint rule
  counts, and "none" without an estimate.

``python3 -m model.noise_peaks 300 4 40``: the volume and joint rule
--------------------------------------------------------------------

::

    picture height                     frames   smallest     median       99th    largest  counted worst error
    flat 50,000, grain +-300, 1 x 1       300    1982464    2494464    3358720    3704832        0           -
    flat 30,000, grain +-300, 1 x 1       300    1994752    2492416    3334144    3465216        0           -
    flat 50,000, grain +-1,000, 1 x 1     300    1974272    2533376    3643392    4040704        0           -
    full-range noise, 1 x 1               300    1943552    2506752    3686400    4466688        0           -
    new smooth scene, 1 x 1               300    2158592    2852864    4737024    5484544        0           -
    new smooth scene, 4 x 4               300    2291712    3117056    4868096    5152768        0           -
    new smooth scene moved, 4 x 4         300    2310144    3078144    4548608    5398528        0           -
    new smooth scenes in both, 1 x 1      300    1955328    2830080    4958720    6074880        0           -
    flat 50,000, grain +-300 in both      300    1940736    2501632    3479040    4176384        0           -

    picture volume                     frames    smallest      median        99th     largest
    flat 50,000, grain +-300, 1 x 1       300    -7571456     2654208     9666560    12441600
    flat 30,000, grain +-300, 1 x 1       300    -8146944     2117632    10289152    14661632
    flat 50,000, grain +-1,000, 1 x 1     300    -8491008     2705408    11534336    14284800
    full-range noise, 1 x 1               300    -6500352     2711552    11890688    14325760
    new smooth scene, 1 x 1               300   -10336256     7804928    15364096    16668672
    new smooth scene, 4 x 4               300   -10512384      880640     9447424    12783616
    new smooth scene moved, 4 x 4         300    -9859072     1337344     8714240    14477312
    new smooth scenes in both, 1 x 1      300    -9122560     7090176    14921984    16986368
    flat 50,000, grain +-300 in both      300    -7878912     2385920    11050240    15341824

    new content in both                frames  estimate  agreeing   largest sum
    new smooth scenes in both, 1 x 1      300         0         2      21906688
    flat 50,000, grain +-300 in both      300         0         3       9564672

    shared content                     frames    band h.    pic. h.   band vol.   pic. vol. height volume  joint   none worst error
    shared smooth scene, moves to 8       300   25251840   23953408    23980032    23175168    300      0      0      0     1/64 px
    shared smooth scene, moves to 16      300   13338624   12432384    12490752     6995968    300      0      0      0     1/64 px
    fine, 1/4 px to 3                     300    6537216    6006272    23970816    26521600    232     68      0      0    23/64 px
    fine, 1/4 px to 3, grain +-1,000      300    4401152    4077568    28303360    27322368     23    277      0      0    43/64 px
    fine, whole px to 4, sensor noise     300    4314624    4003328    26361856    24768512     43    257      0      0    20/64 px
    fine, 1/4 px to 3, sensor noise       300    4214784    4169216    30904320    29873664      3    297      0      0    41/64 px

    fixed move                         frames    band h.    pic. h.   band vol.   pic. vol. height volume  joint   none worst error
    fine (0.5, 0.5)                        40    6873088    6695936    33215488    31900672     10     30      0      0    17/64 px
    fine (2.5, 2.5)                        40    6468096    6356992    29589504    30458880      5     35      0      0    16/64 px
    fine (3.5, -1.5)                       40    6348800    6583296    28996096    29546496      6     34      0      0    18/64 px
    fine (0.5, 0)                          40    7425024    7329792    31457280    30763008     35      5      0      0    17/64 px
    fine (0.25, 0.25)                      40    6862848    7022592    30609408    31036416     36      4      0      0    13/64 px
    fine (1, 1)                            40   30646272   30494720    31694848    31666176     40      0      0      0     0/64 px
    fine (3, -2)                           40   30318592   30351360    28430336    28725248     40      0      0      0     1/64 px
    fine (3, -2), sensor noise             40    5192704    5118976    31992832    31145984      8     32      0      0    14/64 px
    fine (8, -8), sensor noise             40    4111360    4160512    23096320    21531136      0     39      1      0    21/64 px
    fine (-7.5, 6.5), sensor noise         40    3820032    3436544    21557760    22820352      0     40      0      0    33/64 px
    smooth (4, 3)                          40   30388224   29458432    27406336    27893760     40      0      0      0     0/64 px
    smooth (5, -7)                         40   26296320   25116672    24014848    20320256     40      0      0      0     1/64 px
    smooth (-8, 9)                         40   22202368   21575680    17979392    18515968     40      0      0      0     1/64 px
    smooth (12, 1)                         40   22013952   21467136    17399808    17043456     40      0      0      0     1/64 px
    smooth (-13, -2)                       40   20977664   20148224    16066560    16314368     40      0      0      0     1/64 px
    smooth (16, 0)                         40   16975872   16809984    13416448    12451840     40      0      0      0     1/64 px
    smooth (13, 13)                        40   15212544   14479360     9867264     8581120     40      0      0      0     2/64 px
    smooth (16, 16)                        40   10671104   10104832     6771712     3221504     40      0      0      0     2/64 px
    smooth (20, 0)                         40   12832768   12440576     9705472     9492480     40      0      0      0     2/64 px
    reset PEAK_THRESHOLD 8388608, volume limit 25165824, joint limit 33554432

No picture that two frames do not share counts, in any of the nine kinds,
and the two kinds with new content in both regions give no estimate in any
of their 600 frames. The seven band kinds, the two shared smooth kinds and
the smooth scene's fixed moves print exactly the heights of the run at
413ee77 (same seeds), so the change of rule left the surfaces as they
were. The margins of the three limits are these.

.. list-table::
   :header-rows: 1

   * - Limit
     - Largest uncorrelated figure
     - Smallest shared figure
   * - height, T = 8,388,608
     - 6,074,880 (new smooth scenes in both), T is 1.38 times above it.
       5,484,544 in the band kinds, as before.
     - 10,104,832 for the smooth scene with the band (fixed move (16, 16)),
       1.20 times above T. 3,436,544 for fine scenes (fixed move
       (-7.5, 6.5) with sensor noise), 0.41 of T.
   * - volume, 3 T = 25,165,824
     - 16,986,368 (new smooth scenes in both), 3 T is 1.48 times above it
     - 21,531,136 (fine scenes, fixed move (8, -8) with sensor noise,
       picture), 0.86 of 3 T. 3,221,504 for the smooth scene's picture at
       (16, 16), which counts by its height.
   * - volume sum, 4 T = 33,554,432
     - 21,906,688 over the 5 agreeing pairs of 600, 4 T is 1.53 times above
       it
     - not printed by the run

The joint margin rests on only five agreeing pairs. Twice the largest
uncorrelated volume (33,972,736) is above 4 T, so the limit alone would not
reject two noise surfaces of that size whose maxima agreed. What keeps the
joint rule from counting noise here is that noise maxima rarely agree (5
of 600) and that those few pairs had smaller volumes.

Every shared frame got an estimate: the "none" column is 0 in every shared
row and every fixed move. The smooth scene with the band counts by height
alone throughout, as before. Fine scenes count by height in every pair at
whole-pixel moves without noise ((1, 1) and (3, -2), heights above 30
million), in 232 of 300 frames at random quarter-pixel positions and in
most pairs at (0.5, 0) and (0.25, 0.25). Fractional moves, strong grain and
noise new in every frame bring the smallest heights down to 3.4 to 7.4
million, below T, and those frames rely on the volume rule: 68, 277, 257
and 297 of the 300 frames of the four fine kinds, and at the fixed moves
30 of 40 at (0.5, 0.5), 35 at (2.5, 2.5), 34 at (3.5, -1.5), 32 at (3, -2)
with noise, 39 at (8, -8) with noise and all 40 at (-7.5, 6.5) with noise.
One frame of the run relies on the joint rule, a pair at (8, -8) with
sensor noise. Note that a single surface's smallest volume lies below 3 T
in four rows: the band at quarter-pixel positions (23,970,816), the
picture at whole-pixel positions with sensor noise (24,768,512) and both
surfaces at (8, -8) and (-7.5, 6.5) with noise (down to 21.5 million).
Those frames were counted through the other surface or the joint rule, so
one fine-scene surface alone has no margin on its volume at fractional
moves or with noise.

The estimate is not always within half a pixel of the move, which is the
limit that the top-level bench applies to its shared frames. The worst
errors are 43/64 pixel for fine scenes at quarter-pixel positions with
grain of +-1,000, 41/64 pixel at quarter-pixel positions with sensor noise
and 33/64 pixel at the fixed move (-7.5, 6.5) with sensor noise. Without
noise or strong grain the worst is 23/64 pixel at random quarter-pixel
positions and 18/64 pixel at the fixed fractional moves. The counting rule
decides only whether a surface takes part. The offset comes from the
parabolic fit of a peak that the fractional move and the noise spread. The
run gives the worst error of each row, not how many frames lie beyond half
a pixel.

Earlier rule: height alone, at 413ee77 and before
-------------------------------------------------

The runs below counted a surface by its height alone (h x 2^e >= T), the
rule before commit b1447ae, with the script as it was at the commit named in
each run.

``python3 -m model.noise_peaks 300 6 40``: the design at 413ee77
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Picture peak heights of the frame model, from ``model/noise_peaks.py`` at
commit 413ee77, with 6 processes, on 2026-12-29. This file was written from
the run's output, which is copied below unchanged. The model is bit-true to
the RTL: the bench compares every beat and register of the ``boxes`` run,
whose frames 5 to 22 are of the flat, new-scene and shared-scene kinds.

The first seven kinds show a picture that no two frames share; the two
shared kinds show one smooth scene that moves with the band, a real
correlation of weak content. Each kind takes 60 runs of six frames, and the
first frame of a run has no previous frame, so 300 frames per kind carry a
surface. Band positions are drawn within +-4 pixels (+-3 for boxes of 4 x 4,
+-8 for "moves to 16"), so moves between frames reach twice that. The fixed
moves take 40 pairs of frames each, band and shared scene moving together.
Heights are the raw maximum times 2^exponent, in the units of
``PEAK_THRESHOLD`` (reset 8,388,608). "worst error" is the largest distance
of the estimate from the band's move among the frames whose picture counted
(or, for the fixed moves, among all pairs).

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000, grain +-300, 1 x 1          300    1982464    2494464    3358720    3704832        0            -
    flat 30,000, grain +-300, 1 x 1          300    1994752    2492416    3334144    3465216        0            -
    flat 50,000, grain +-1,000, 1 x 1        300    1974272    2533376    3643392    4040704        0            -
    full-range noise, 1 x 1                  300    1943552    2506752    3686400    4466688        0            -
    new smooth scene, 1 x 1                  300    2158592    2852864    4737024    5484544        0            -
    new smooth scene, 4 x 4                  300    2291712    3117056    4868096    5152768        0            -
    new smooth scene moved, 4 x 4            300    2310144    3078144    4548608    5398528        0            -
    shared smooth scene, moves to 8          300   23953408   30597120   32858112   33538048      300      1/64 px
    shared smooth scene, moves to 16         300   12432384   25833472   32813056   33538048      300      1/64 px

    fixed move     pairs  band smallest picture small. picture median  worst error
    (4, 3)            40       30388224       29458432       30007296      0/64 px
    (5, -7)           40       26296320       25116672       26443776      1/64 px
    (-8, 9)           40       22202368       21575680       22347776      1/64 px
    (12, 1)           40       22013952       21467136       22665216      1/64 px
    (-13, -2)         40       20977664       20148224       21129216      1/64 px
    (16, 0)           40       16975872       16809984       18073600      1/64 px
    (13, 13)          40       15212544       14479360       15425536      2/64 px
    (16, 16)          40       10671104       10104832       11062272      2/64 px
    (20, 0)           40       12832768       12440576       13667328      2/64 px
    reset PEAK_THRESHOLD 8388608

The peak section's table and the reset threshold come from this run. The
largest uncorrelated peak is 5.48 million (new smooth scene, boxes 1 x 1) and
the smallest shared peak 10.1 million (fixed move (16, 16)); 8,388,608 lies
between them. Moves of (0, 0) in the shared kinds are the same picture twice
and reach 33.5 million, the perfect peak of the peak section.

Runs of the design with the spectrum floor (commit 470b21b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs below measured the design of commit 470b21b, whose cross-power unit
gave a spectrum with both parts within +-5 the phase 0 and whose capture had
no mean pass; the argument after the process count set the floor (1 is no
floor). They used an earlier smooth scene: the texture on a grid of 8 pixels,
bilinear, with grain that stood still in the frame while the scene moved. In
the "shared smooth scene" kind that still grain correlated at zero shift, so
those rows measured the grain rather than a moving scene. The floor took
most bins of real smooth content and was removed in commit 413ee77; these
runs stay as the record of that design.

``python3 -m model.noise_peaks 300 6``: with the floor of +-5
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     364544     458752     526336     544768        0            -
    smooth scene, boxes 1 x 1                300    1157120    2162688    3725312    3792896        0            -
    smooth scene, boxes 4 x 4                300    1683456    2449408    3497984    3870720        0            -
    full-range noise, boxes 1 x 1            300    2023424    2543616    3778560    4491264        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    4444160    6447104    9142272   13791232      300      4/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 6

``python3 -m model.noise_peaks 300 6 1``: before the floor
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300    5906432    7491584    8929280    9234432      300    120/64 px
    smooth scene, boxes 1 x 1                300    2086912    3719168    5859328    8024064       69    208/64 px
    smooth scene, boxes 4 x 4                300    2088960    3031040    4392960    5191680       13    390/64 px
    full-range noise, boxes 1 x 1            300    2050048    2537472    3739648    4499456        1     50/64 px
    shared smooth scene, boxes 1 x 1         300   13754368   15568896   32395264   33120256      300    205/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 1

``python3 -m model.noise_peaks 300 6 4``: +-3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     888832    1083392    1271808    1308672        0            -
    smooth scene, boxes 1 x 1                300    1521664    2551808    4306944    4782080        6    108/64 px
    smooth scene, boxes 4 x 4                300    1667072    2621440    3833856    3905536        0            -
    full-range noise, boxes 1 x 1            300    2056192    2541568    3756032    4503552        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    5201920    7618560   12533760   21839872      300     86/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 4

``python3 -m model.noise_peaks 300 6 8``: +-7
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     157696     239616     317440     333824        0            -
    smooth scene, boxes 1 x 1                300    1005568    1886208    3280896    3598336        0            -
    smooth scene, boxes 4 x 4                300    1566720    2326528    3385344    3799040        0            -
    full-range noise, boxes 1 x 1            300    2019328    2547712    3780608    4481024        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    3799040    5597184    8462336    9940992      294      1/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 8
