Noise peaks
===========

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

``python3 -m model.noise_peaks 300 6 40``: the design
-----------------------------------------------------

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
-----------------------------------------------------------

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
-------------------------------------------------------------

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     364544     458752     526336     544768        0            -
    smooth scene, boxes 1 x 1                300    1157120    2162688    3725312    3792896        0            -
    smooth scene, boxes 4 x 4                300    1683456    2449408    3497984    3870720        0            -
    full-range noise, boxes 1 x 1            300    2023424    2543616    3778560    4491264        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    4444160    6447104    9142272   13791232      300      4/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 6

``python3 -m model.noise_peaks 300 6 1``: before the floor
----------------------------------------------------------

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300    5906432    7491584    8929280    9234432      300    120/64 px
    smooth scene, boxes 1 x 1                300    2086912    3719168    5859328    8024064       69    208/64 px
    smooth scene, boxes 4 x 4                300    2088960    3031040    4392960    5191680       13    390/64 px
    full-range noise, boxes 1 x 1            300    2050048    2537472    3739648    4499456        1     50/64 px
    shared smooth scene, boxes 1 x 1         300   13754368   15568896   32395264   33120256      300    205/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 1

``python3 -m model.noise_peaks 300 6 4``: +-3
---------------------------------------------

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     888832    1083392    1271808    1308672        0            -
    smooth scene, boxes 1 x 1                300    1521664    2551808    4306944    4782080        6    108/64 px
    smooth scene, boxes 4 x 4                300    1667072    2621440    3833856    3905536        0            -
    full-range noise, boxes 1 x 1            300    2056192    2541568    3756032    4503552        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    5201920    7618560   12533760   21839872      300     86/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 4

``python3 -m model.noise_peaks 300 6 8``: +-7
---------------------------------------------

::

    picture content                       frames   smallest     median       99th    largest  counted  worst error
    flat 50,000 and grain, boxes 1 x 1       300     157696     239616     317440     333824        0            -
    smooth scene, boxes 1 x 1                300    1005568    1886208    3280896    3598336        0            -
    smooth scene, boxes 4 x 4                300    1566720    2326528    3385344    3799040        0            -
    full-range noise, boxes 1 x 1            300    2019328    2547712    3780608    4481024        1     50/64 px
    shared smooth scene, boxes 1 x 1         300    3799040    5597184    8462336    9940992      294      1/64 px
    reset PEAK_THRESHOLD 4194304, spectrum floor 8
