Noise peaks
===========

Picture peak heights of the frame model on content that two frames do not
share, and on one smooth scene that they do, from ``model/noise_peaks.py`` at
commit 470b21b, with 6 processes. This file was written from the runs'
output, which is copied below unchanged. The model is bit-true to the RTL: the bench
compares every beat and register of the ``boxes`` run, whose frames 5 to 15
are of the first three kinds below. Each kind takes 60 runs of six frames,
and the first frame of a run has no previous frame, so 300 frames per kind
carry a surface. Heights are the raw maximum times
2^exponent, in the units of ``PEAK_THRESHOLD`` (reset 4,194,304). "worst
error" is the largest distance of the estimate from the band's move among
the frames whose picture counted. The spectrum floor argument sets the
cross-power model's ``SPECTRUM_FLOOR`` for the run: 6 is the design, 1 gives
the design before the floor (only the zero vector has phase 0), and 4 and 8
are the bounds of +-3 and +-7 against which +-5 was chosen.

``python3 -m model.noise_peaks 300 6``: the design
--------------------------------------------------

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
